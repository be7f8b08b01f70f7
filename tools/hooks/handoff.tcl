# The top's constraints bound the paths between clk and reg_clk with -from and -to, which the
# timing model leaves out (LPN-0006). Its arcs can then only be tighter than the layout's.
check_run -allow {LPN-0006}
