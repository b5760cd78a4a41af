# One buffer per pin channel on nets into the SRAMs (PRE_RESIZE_TCL)
#
# The low address bits, the enables and the write data reach macros that
# face different pin channels: the gate address goes to all eight, a slot's
# block address to both columns, a pair's write data to both channels of its
# column. The macros block Metal1 to Metal4, so such a net can only go from
# one channel to another through the centre band, while placement's
# estimate draws it straight across the macros. In the first sign-off run a
# buffer in the east column's south channel drove the address pins of three
# macros, and the routed wire to the one in the north channel gave 2.861 ns
# of slew against the pin's 0.5952 ns (runs/signoff_first.rst).
#
# Here the SRAM input pins of each such net are split by channel: the two
# macros that face one channel get a buffer of their own at the middle of
# their pins, and the net that feeds the buffers runs along the channels and
# the band, where the estimate holds. Resizing then buffers that net as it
# needs and detailed placement legalizes the new buffers.
#
# A net that reaches one channel only gets the same buffer when its driver
# stands outside that channel: in the third sign-off run a buffer that
# global placement's timing repair put in the east south channel drove the
# A_ADDR pins in the east north channel (0.950 ns of slew against 0.5952 ns,
# runs/signoff_third.rst). After legalization the hook of detailed
# placement (detail_place.tcl) fixes every sram_fanout_* buffer where it
# stands, so that later repair sizes it in place and never moves it away.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_inputs {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}
set buffer_cell sg13g2_buf_2

# The channel of each macro: slots 0 and 1 face the north one, 2 and 3 the south
proc sram_channel {inst} {
    if {![regexp {s([0-3])_p([01])} [$inst getName] -> slot pair]} { return "" }
    return [expr {$slot < 2 ? "north" : "south"}]_$pair
}

# A driver more than this far in y from the middle of the pins stands
# outside their channel (the channels are 113 um tall)
set channel_reach 120.0

set nets 0
set outside_nets 0
set buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set groups {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} { set driver $inst; continue }
        if {[$master getName] ne $::env(SRAM_MASTER)} continue
        set pin [[$iterm getMTerm] getName]
        set match 0
        foreach pattern $sram_inputs { if {[string match $pattern $pin]} { set match 1 } }
        if {!$match} continue
        dict lappend groups [sram_channel $inst] $iterm
    }
    if {[dict size $groups] == 0} continue
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    if {[dict size $groups] == 1} {
        if {$driver eq ""} continue
        set pin_y 0.0
        set iterms [lindex [dict values $groups] 0]
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set pin_y [expr {$pin_y / [llength $iterms] / $dbu}]
        set box [$driver getBBox]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {abs($driver_y - $pin_y) <= $channel_reach} continue
        incr outside_nets
    }
    incr nets
    dict for {channel iterms} $groups {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set box [$iterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {$sum_x / [llength $iterms] / $dbu}]
        set y [expr {$sum_y / [llength $iterms] / $dbu}]
        set name sram_fanout_${buffers}
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        incr buffers
    }
}
utl::info FLW 831 "SRAM inputs: $buffers channel buffers on $nets nets, $outside_nets of them into one channel from a driver outside it."
if {$nets == 0} {
    utl::error FLW 832 "no net into the SRAMs reaches more than one pin channel; the macro names or pins have changed"
}
