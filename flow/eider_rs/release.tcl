# ------------------------------------------------------------------
# release.tcl   Spine regions removed, repair buffers spread
# ------------------------------------------------------------------
# The detailed placer keeps non-members out of every region, buffers
# of the repair included, so the guidance ends here. The repair after
# global placement stacks its buffers where the wires run, and the
# legalizer then carried thousands of them over 50 um, so global
# placement runs again from the current positions to spread them.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# The lookup's region (the cycle bits and the cancel union, at the
# spine's centre) holds through the placement below, which otherwise
# pulls them back to their drivers at the east end, and is released
# before legalization.
proc release_regions {keep} {
    set block [ord::get_db_block]
    set released 0
    foreach group [$block getGroups] {
        if {[$group getName] ni $keep} {
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[$region getName] ni $keep} {
            odb::dbRegion_destroy $region
            incr released
        }
    }
    return $released
}
puts "Regions released: [release_regions lookup]"

# The ready table's cells stand apart by READY_TABLE_PADDING sites a
# side. Packed at the placer's density, its logic took up to five
# wires a gcell more than the spine's M2 to M6 hold at global route.
set ready_table [get_cells u_ready_table/*]
set_placement_padding -instances $ready_table \
    -left $::env(READY_TABLE_PADDING) -right $::env(READY_TABLE_PADDING)
puts "Ready table cells padded: [llength $ready_table]"

# The dispatch logic beside it packs its cells at the placer's density
# too; DISPATCH_PADDING sites on each side thin it where its nets meet
# the ready table's outputs.
if {$::env(DISPATCH_PADDING) > 0} {
    set dispatch [get_cells u_dispatch/*]
    set_placement_padding -instances $dispatch \
        -left $::env(DISPATCH_PADDING) -right $::env(DISPATCH_PADDING)
    puts "Dispatch cells padded: [llength $dispatch]"
}

global_placement -skip_initial_place -density $::env(PLACE_DENSITY)
puts "Regions released: [release_regions {}]"
detailed_placement

write_db $::env(STAGE_OUTPUT)
