# Hold and pulse limits wait for the clock tree, so the placed run ends on these checks alone.
# Timed endpoints are left to the placement checks, which pass the scan inputs that the SDC
# leaves untimed on purpose, and so are the errors that check_setup and report_checks raise
# for them.
check_run -allow {STA-9764 STA-9771} {placement power_grid clocked}
