# Pins over the slew limit, with the mode ports free

# The timer reports no slew on nets that case analysis holds constant, but
# sign-off judges them, and scan_en and test_mode reach every scan flop and
# clock gate. Both ports are freed for the report and held low again after
# it, as func.sdc holds them; the repairs run in functional mode.
proc slew_violators {} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_case_analysis 0 $held
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}
