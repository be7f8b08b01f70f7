# Hold and pulse limits wait for the clock tree, so the placed run ends on these checks alone.
check_run {placement power_grid clocked timed}
