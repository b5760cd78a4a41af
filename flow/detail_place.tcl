# Supplies of the cells that placement added

# Port buffers and repair buffers come without supply connections, and the
# grid's rules stored with the design connect them.
global_connect

# SRAM input buffers stay where they were legalized
# sram_fanout.tcl put each at the middle of the pins that it drives; fixed,
# they are still sized by repair but no longer moved.
set sram_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_fanout_* [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr sram_buffers
}
utl::info FLW 841 "Fixed $sram_buffers SRAM input buffers in place."
