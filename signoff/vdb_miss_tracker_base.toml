# allowances of the base revision only

[[allow]]
what = "constant_output"
names = ["allocate_prefetch", "prefetch_valid", "prefetch_line", "prefetch_stream"]
reason = "the base revision has no prefetch engine, and keeps the prefetch ports so that both revisions share one outline and pin list"

[[allow]]
what = "unread_input"
names = ["pass_line_prefetch", "pass_prefetch_length", "pass_prefetch_stride", "pass_prefetch_enable", "prefetch_taken", "release_stream", "release_valid"]
reason = "the base revision has no prefetch engine, and keeps the prefetch ports, and the stream release that only cancels the engine, so that both revisions share one outline and pin list"
