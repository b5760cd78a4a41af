# Release of the transfer register anchors (POST_GLOBAL_PLACE_TCL)
#
# anchors.tcl held the transfer registers FIXED through global placement.
# From here on they are ordinary cells: resizing may swap them and detailed
# placement legalizes them.

set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
    if {[regexp {^u_corner_turn\.transfer_data\\\[[0-9]+\\\]\$_DFF_P_$} [$inst getName]]
        && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
if {$released != 512} {
    utl::error FLW 825 "released $released of the 512 transfer registers"
}
utl::info FLW 826 "Released $released transfer registers."
