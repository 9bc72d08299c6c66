# Keep every pad cell, the scan pads too, whose core side is unread until the chains are stitched
setattr -set keep 1 t:sg13g2_IOPad*

# Lanes and interpolator stay modules through synthesis
setattr -mod -set keep_hierarchy 1 {asrc_lane$*} {asrc_coef$*}

# The loop filter's back-unit adder (60 bits, asrc_loop back_result) becomes a
# module of its own, mapped below straight into library cells. ABC maps a wide
# sum to its least depth and then recovers area, and even alone it made a chain
# of 39 gates of the adder's prefix tree (3.14 ns at slow with no wire), which
# placement strung out across the core (5.75 ns in run r39). Exactly one $add
# must drive back_result, or synthesis stops here.
set loop_module [string trim [tee -q -s result.string select -list-mod {asrc_loop$*}]]
if {[llength $loop_module] != 1} {
    error "back adder: [llength $loop_module] loop filter modules, expected 1"
}
# The adder's output reaches back_result through an alias until it is cleaned
opt_clean $loop_module
select -set back_adder $loop_module/w:back_result %ci1 $loop_module/t:\$add %i
select -assert-count 1 @back_adder
submod -name asrc_loop_back_adder @back_adder
yosys cd $loop_module
yosys rename asrc_loop_back_adder u_back_adder
yosys cd ..
select -assert-count 1 $loop_module/u_back_adder
setattr -mod -set keep_hierarchy 1 asrc_loop_back_adder

# Kogge-Stone carries, six levels deep, which ABC leaves alone
techmap -map $::env(BACK_ADDER_MAP) asrc_loop_back_adder
select -assert-none asrc_loop_back_adder/t:\$add
# Public names keep them from being named after back_result's bits later
yosys rename -enumerate -pattern prefix_% asrc_loop_back_adder/c:*
