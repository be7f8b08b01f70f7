# The speed grade reads the class report as 1.x does.
# The class report reads a stage and changes nothing, so the run ends on no layout check.
# Timed endpoints are left out as in the placement stage, which passes the scan inputs that the
# SDC leaves untimed on purpose. Behind the tree both corners are loaded, as in repair, with the
# same messages as there.
check_run -allow {STA-9764 STA-9771 STA-1122 STA-1556} {placement}
