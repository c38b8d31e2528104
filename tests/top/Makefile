ROOT := $(abspath ../..)
REVISION ?= base
BUILD ?= $(ROOT)/build/top/$(REVISION)

COMMON := \
	$(ROOT)/rtl/vdb_pkg.sv \
	$(ROOT)/rtl/vdb_config_$(REVISION).sv \
	$(ROOT)/rtl/vdb_synchronizer.sv \
	$(ROOT)/rtl/vdb_clock_gate.sv \
	$(ROOT)/sim/models/ICGx1_ASAP7_75t_L.v

REGISTER_SOURCES := $(COMMON) \
	$(ROOT)/rtl/vdb_ahb_subordinate.sv \
	$(ROOT)/rtl/vdb_top_registers.sv \
	$(ROOT)/rtl/vdb_top_stream_table.sv \
	$(ROOT)/rtl/vdb_top_event_counters.sv \
	$(ROOT)/tests/top/tb_registers.sv

HANDSHAKE_SOURCES := $(COMMON) \
	$(ROOT)/rtl/vdb_ahb_subordinate.sv \
	$(ROOT)/rtl/vdb_top_registers.sv \
	$(ROOT)/rtl/vdb_top_stream_table.sv \
	$(ROOT)/tests/top/tb_handshake.sv

FILL_SOURCES := $(COMMON) \
	$(ROOT)/rtl/vdb_top_fill_buffer.sv \
	$(ROOT)/tests/top/tb_fill_buffer.sv

ISSUE_SOURCES := $(COMMON) \
	$(ROOT)/tests/top/tb_pass_reference.sv \
	$(ROOT)/rtl/vdb_top_group_queue.sv \
	$(ROOT)/rtl/vdb_top_pass_issue.sv \
	$(ROOT)/tests/top/tb_pass_issue.sv

TOP_SOURCES := $(ROOT)/rtl/vdb_pkg.sv $(ROOT)/rtl/vdb_config_$(REVISION).sv \
	$(filter-out $(ROOT)/rtl/vdb_pkg.sv $(ROOT)/rtl/vdb_config_%.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
	$(sort $(wildcard $(ROOT)/sim/models/*.v)) \
	$(ROOT)/tests/top/tb_top_smoke.sv

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all registers handshake fill_buffer pass_issue smoke icarus clean

all: registers handshake fill_buffer pass_issue smoke icarus

registers: $(REGISTER_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_registers -Mdir $(BUILD)/registers $(REGISTER_SOURCES)
	$(BUILD)/registers/Vtb_registers | tee $(BUILD)/registers.log
	grep -q "^PASS tb_registers" $(BUILD)/registers.log

# the crossing delays are in ns, so this bench sets its time unit
handshake: $(HANDSHAKE_SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
		--top-module tb_handshake -Mdir $(BUILD)/handshake $(HANDSHAKE_SOURCES)
	$(BUILD)/handshake/Vtb_handshake | tee $(BUILD)/handshake.log
	grep -q "^PASS tb_handshake" $(BUILD)/handshake.log

fill_buffer: $(FILL_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_fill_buffer -Mdir $(BUILD)/fill_buffer $(FILL_SOURCES)
	$(BUILD)/fill_buffer/Vtb_fill_buffer | tee $(BUILD)/fill_buffer.log
	grep -q "^PASS tb_fill_buffer" $(BUILD)/fill_buffer.log

pass_issue: $(ISSUE_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_pass_issue -Mdir $(BUILD)/pass_issue $(ISSUE_SOURCES)
	$(BUILD)/pass_issue/Vtb_pass_issue | tee $(BUILD)/pass_issue.log
	grep -q "^PASS tb_pass_issue" $(BUILD)/pass_issue.log

smoke: $(TOP_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_top_smoke -Mdir $(BUILD)/smoke $(TOP_SOURCES)
	$(BUILD)/smoke/Vtb_top_smoke | tee $(BUILD)/smoke.log
	grep -q "^PASS tb_top_smoke" $(BUILD)/smoke.log

icarus: $(REGISTER_SOURCES) $(FILL_SOURCES) $(ISSUE_SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_registers -o $(BUILD)/tb_registers.vvp $(REGISTER_SOURCES)
	vvp -n $(BUILD)/tb_registers.vvp | tee $(BUILD)/registers_icarus.log
	grep -q "^PASS tb_registers" $(BUILD)/registers_icarus.log
	iverilog -g2012 -s tb_fill_buffer -o $(BUILD)/tb_fill_buffer.vvp $(FILL_SOURCES)
	vvp -n $(BUILD)/tb_fill_buffer.vvp | tee $(BUILD)/fill_buffer_icarus.log
	grep -q "^PASS tb_fill_buffer" $(BUILD)/fill_buffer_icarus.log
	iverilog -g2012 -s tb_pass_issue -o $(BUILD)/tb_pass_issue.vvp $(ISSUE_SOURCES)
	vvp -n $(BUILD)/tb_pass_issue.vvp | tee $(BUILD)/pass_issue_icarus.log
	grep -q "^PASS tb_pass_issue" $(BUILD)/pass_issue_icarus.log
	iverilog -g2012 -s tb_top_smoke -o $(BUILD)/tb_top_smoke.vvp $(TOP_SOURCES)
	vvp -n $(BUILD)/tb_top_smoke.vvp | tee $(BUILD)/smoke_icarus.log
	grep -q "^PASS tb_top_smoke" $(BUILD)/smoke_icarus.log

clean:
	rm -rf $(BUILD)
