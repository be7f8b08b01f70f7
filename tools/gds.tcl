set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)

set layouts [lmap vt {R L SL} {expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
lappend layouts {*}$::env(BLOCK_GDS)

# The memories are abstracts without a layout.
write_gds -tech $platform/KLayout/asap7.lyt -cells $layouts -allow_empty {^(fakeregfile|fakeram).*} $::env(GDS)
