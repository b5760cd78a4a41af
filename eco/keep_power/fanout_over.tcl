# Bad input for the functional ECO's own fanout check: the keep_power patch,
# then buffers connected straight to the full core reset net, past
# eco_load_net, until it drives one load over the limit.
# flow/eco_function.tcl must stop with FLW-0891 before routing
# (make check-eco-fanout-test).
source [file join [file dirname [info script]] patch.tcl]
set full [eco_pin_net {u_regs.core_enable$_DFFE_PN0P_} RESET_B sg13g2_sdfrbp*]
for {set i 0} {[eco_fanout $full] <= $::eco_max_fanout} {incr i} {
    set inst [odb::dbInst_create $::eco_block [eco_master sg13g2_buf_1] eco_fanout_test_$i]
    [$inst findITerm A] connect $full
    lappend ::eco_added $inst
}
