# Cells of a routed level by origin, from the names that each step gives them

foreach name {CLASS_LEFS CLASS_DEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach lef $::env(CLASS_LEFS) {
    read_lef $lef
}
read_def $::env(CLASS_DEF)
set block [ord::get_db_block]

# names of the synthesized netlist's cells, if given
set synthesized [dict create]
if {[info exists ::env(CLASS_SYNTH)]} {
    set file [open $::env(CLASS_SYNTH)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $line -> name]} {
            dict set synthesized [string trimleft $name \\] 1
        }
    }
    close $file
}

# origin by name, in order; timing repair names the logic that it rewrites remapN
set rules {
    {^hold}                                  hold_buffers
    {^(clock_|clkbuf|clkload|clk_|sram_clock_buffer)} clock_buffers
    {^remap}                                 restructured
    {^(input|output)[0-9]+$}                 port_buffers
    {^bus_driver}                            bus_drivers
    {^(load_slew|slew_|split|rebuffer|wire|max_cap|max_length|fanout)} repeaters
    {^scan_lockup}                           scan_lockups
    {^(ECO_|eco_)}                           eco
    {(^_[0-9]+_$|\$_|^u_|\.)}                renamed
}
set counts [dict create]
set unknown [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        set kind [expr {[$master isBlock] ? "macros" : "physical"}]
        dict incr counts $kind
        continue
    }
    if {[string match *TAP* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        dict incr counts physical
        continue
    }
    set name [$inst getName]
    set kind ""
    if {[dict exists $synthesized [string map {\\ ""} $name]]} {
        dict incr counts synthesis
        continue
    }
    foreach {pattern class} $rules {
        if {[regexp $pattern $name]} {
            set kind $class
            break
        }
    }
    if {$kind eq ""} {
        regsub -all {[0-9]+} $name N stem
        dict incr unknown $stem
        set kind other
    }
    dict incr counts $kind
}
set total 0
foreach class {synthesis renamed restructured port_buffers bus_drivers repeaters hold_buffers clock_buffers scan_lockups eco other} {
    set n [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    incr total $n
    puts [format "CLASS %-14s %7d" $class $n]
}
puts [format "CLASS %-14s %7d" cells $total]
dict for {stem n} $unknown {
    puts "other: $stem $n"
}
