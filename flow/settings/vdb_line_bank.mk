vdb_line_bank_TOP := vdb_line_bank
vdb_line_bank_REVISIONS := base

vdb_line_bank_MODULES := $(FLOW_WRAPPERS) $(sort $(wildcard rtl/vdb_bank_*.sv)) rtl/vdb_line_bank.sv
vdb_line_bank_RTL_base := rtl/vdb_pkg.sv rtl/vdb_config_base.sv $(vdb_line_bank_MODULES)

vdb_line_bank_SCAN_CHAINS := 12

# Hold repair leaves a load 20 ps of setup slack beyond its buffer's delay.
# Without it a hold buffer went on element_write[0]'s trunk at global route,
# where the far column's write data then missed setup by 72.7 ps once routed
# (120 ps of it in the buffer), and the routed write data came out up to
# 26 ps worse than the global route's estimate.
vdb_line_bank_CTS_SETTINGS := CTS_REPAIR_OPTIONS=-skip_buffer_removal CTS_HOLD_OPTIONS="-setup_margin 20"
vdb_line_bank_ROUTE_SETTINGS := ROUTE_REPAIR_OPTIONS=-skip_buffer_removal ROUTE_HOLD_REPAIR=0 ROUTE_HOLD_OPTIONS="-setup_margin 20"

# The last two of eight iterations both left 7 markers. Later iterations
# only rip up the regions around the markers left, so they cost little.
vdb_line_bank_DROUTE_END_ITER := 15
