# RESETS OF THE TESTER
# The shift mode times both resets as tester inputs on the port budgets of their sides, with
# their release checked at the synchronizers. Layout repairs in the functional mode alone, so
# it also times that release here.
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register_side -min 0 [get_ports reg_rst_n]
