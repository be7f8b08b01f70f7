# Only the leakage of the power report is read. The default activity of the inputs leaves it
# unchanged (STA-9791), and the slices' timing views carry no power (STA-9720), so the top's
# figure is that of its own cells.
check_run -allow {STA-9791 STA-9720}
