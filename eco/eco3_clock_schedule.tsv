group	pins	offset_ps	reason
map_clk	u_lookup.*u_map_*.u_macro/clk	-50	50 ps of hold on the 36 inputs of each map without hold buffers, and 50 ps more for the 240 ps read into the held words; the chains start at the macros' trunk, and the group lands at -54.7 ps routed
buffer_wclk	u_skew.*.u_macro/wclk	-40	hold on write address, data and enable; the group lands at -49.5 ps routed, and with the lag of the gated write registers no macro pin takes a hold cell
buffer_rclk	u_skew.*.u_macro/rclk	-35	hold on read address and enable; the read address keeps a routed gap of 46.2 ps to the pointer copies at 0 and takes no hold cell
pointer_loop	u_pointer.g_copy*.pointer_q*/CLK	0	on two drivers of their own from their tap the copies reach any offset; they land at +2.4 ps routed, under the latest register that tclk follows
