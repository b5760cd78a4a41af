# Transfer and capture registers free again after global placement (POST_GLOBAL_PLACE_TCL)

set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
    if {![regexp {^u_corner_turn\.(transfer_data|gen_capture\\\[[0-7]\\\]\.word)\\\[[0-9]+\\\]\$_DFF_P_$} [$inst getName]]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    incr released
}
if {$released != 1024} {
    utl::error FLW 895 "released $released of the 512 transfer and 512 capture registers"
}
utl::info FLW 896 "Released $released transfer and capture registers."
