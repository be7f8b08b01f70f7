# METAL REVISION 1
# STATUS[5] (AXI error seen) and REVISION, made from spare cells on the nets of release 1.1.
# The terms are nets of the 1.1 netlist. Their functions were found by simulating the netlist
# with random register values (eco/m1/find_terms.py), and equivalence proves the result.

# TERMS
# name, net, function over the registers of u_reg_core and u_axi
set eco_terms {
    status_read_n   _11853_  "low when STATUS is read: state EXECUTE, command_write low, address 0x025"
    status_write    _16615_  "state EXECUTE, command_write high, address 0x025"
    wdata5          _07771_  "command_wdata[5]"
    run             _06987_  "core reset released, as the synchronous resets of u_reg_core read it"
    reset           _06988_  "core reset asserted"
    response_error_n _05178_ "u_axi.response_error low"
    read_n          _11838_  "low when state is EXECUTE and command_write is low"
    page_2          _11839_  "address[9:4] is 0x02"
    address0        _06577_  "command_address[0]"
    address1        _06580_  "command_address[1]"
    address2        _06583_  "command_address[2]"
    address3        _06586_  "command_address[3]"
}

# SPLICES
# The D pin of each changed read-data register leaves its net for the patch's output, and the
# old net becomes an input of the patch.
set eco_splices {
    rdata0_old  {u_reg_core.core_rdata[0]$_DFFE_PP_} D
    rdata5_old  {u_reg_core.core_rdata[5]$_DFFE_PP_} D
}

# GATES
# name, spare type, input pins and their nets, output pin and its net. A net that is neither a
# term nor a splice is made by the patch. flag_n is the spare flop's own QN, which stays on its
# scan chain. No gate reads a register's QN directly where a buffered copy exists: the weak
# output of command_address[2] starts the read path of core_rdata, and a wire to the spares row
# cost it 55 ps. The flag sets from response_error itself, because the net that counts errors
# in AXI_ERRORS is low once the count saturates.
set eco_gates {
    clear_n      NAND2x1  {A status_write B wdata5}                   {Y clear_n}
    flag_held    NOR2x1   {A flag_n B reset}                          {Y flag_held}
    error        INVx1    {A response_error_n}                        {Y response_error}
    flag_next    AO22x1   {A1 run A2 response_error B1 flag_held B2 clear_n} {Y flag_next}
    flag         SDFHx1   {D flag_next}                               {QN flag_n}
    status_term  NOR2x1   {A status_read_n B flag_n}                  {Y status_term}
    rdata5       AO21x1   {A1 status_term A2 status_term B rdata5_old} {Y rdata5_new}
    read_low     NOR2x1   {A read_n B address1}                       {Y read_low}
    address_3_n  NAND2x1  {A page_2 B address3}                       {Y address_3_n}
    address2_n   INVx1    {A address2}                                {Y address2_n}
    address_0_n  NAND2x1  {A address0 B address2_n}                   {Y address_0_n}
    revision     NOR2x1   {A address_3_n B address_0_n}               {Y revision}
    rdata0       AO21x1   {A1 read_low A2 revision B rdata0_old}      {Y rdata0_new}
}

# OUTPUTS
# patch net, register pin that it drives
set eco_outputs {
    rdata5_new  {u_reg_core.core_rdata[5]$_DFFE_PP_} D
    rdata0_new  {u_reg_core.core_rdata[0]$_DFFE_PP_} D
}
