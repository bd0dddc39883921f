# ---------------------------------------------------------------------------
# spoil_floorplan.tcl: deliberately broken tile floorplan for the check's test
# ---------------------------------------------------------------------------
# Moves one port to the north edge and turns one scan flip-flop back into a plain one.

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

place_pin -pin_name bin_valid -layer M5 -location [list 10.0 [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary

foreach inst [$block getInsts] {
    if {[regexp {^SDFHx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour]} {
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        set name [$inst getName]
        lassign [$inst getLocation] x y
        odb::dbInst_destroy $inst
        set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$flavour] $name]
        $plain setLocation $x $y
        $plain setPlacementStatus PLACED
        dict for {term net} $nets {
            [$plain findITerm $term] connect $net
        }
        break
    }
}
write_db $::env(FLOW_OUT)
