# Bad placement: one of lane 3's read registers moved 400 um towards the core centre
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match {u_core.gen_lane\\\[3\\\].u_lane.read_q\\\[0\\\]*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 400000}] $y
        puts "moved [$inst getName] by 400 um"
    }
}
