# CLK_FRM AND CLK_MEM CROSSINGS
# Gray pointers reach the other domain only through the first stage of a
# sync_2ff. They are bounded to half the faster clk_frm period of the two grades
# (4.5 ns at 111 MHz, which serves the 100 MHz grade too), so that the bits
# of one pointer never straddle a destination edge, and hold does not apply.
set_max_delay 4.5 -ignore_clock_latency -to [get_pins {*.u_sync.stage1*/D}]
# Same endpoints as above: the pointer synchronizers have no hold relation to the source clock.
set_false_path -hold -to [get_pins {*.u_sync.stage1*/D}]

# FIFO words are used only once their pointer has passed both synchronizer
# stages, at least one destination edge after the first stage took it. A bound
# of the shortest period of the two grades, 9 ns, therefore keeps every word ahead of its pointer.
set_max_delay 9.0 -ignore_clock_latency -from [get_cells {u_cmd_fifo.u_fifo.g_gated.g_word*.word*}] -to [get_clocks clk_mem]
# Command words: no hold relation to clk_frm, for the same reason as above.
set_false_path -hold -from [get_cells {u_cmd_fifo.u_fifo.g_gated.g_word*.word*}] -to [get_clocks clk_mem]
# Completion words from clk_mem to clk_frm, qualified by their synchronized pointer.
set_max_delay 9.0 -ignore_clock_latency -from [get_cells {u_read_buffer.u_cpl_fifo.storage*}] -to [get_clocks clk_frm]
# Completion words: no hold relation to clk_mem.
set_false_path -hold -from [get_cells {u_read_buffer.u_cpl_fifo.storage*}] -to [get_clocks clk_frm]
# Free write slots from clk_mem to clk_frm, qualified by their synchronized pointer.
set_max_delay 9.0 -ignore_clock_latency -from [get_cells {u_write_buffer.u_free_fifo.storage*}] -to [get_clocks clk_frm]
# Free write slot words: no hold relation to clk_mem.
set_false_path -hold -from [get_cells {u_write_buffer.u_free_fifo.storage*}] -to [get_clocks clk_frm]
