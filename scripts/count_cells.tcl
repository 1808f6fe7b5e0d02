read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)

# CLASSES
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[regexp {__conb_} $name]} { return tie }
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $name]} { return buffer }
    if {[regexp {__(inv|clkinv)_} $name]} { return inverter }
    if {[regexp {__s?e?df} $name]} { return flop }
    if {[regexp {__s?dlclkp} $name]} { return clock_gate }
    if {[regexp {__dl} $name]} { return latch }
    return logic
}

# COUNT
# Flops are also counted at the area of their scan twins, which replace them after
# the floorplan.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set library [ord::get_db]
foreach class {macro tie buffer inverter flop clock_gate latch logic} {
    set count($class) 0
    set area($class) 0.0
}
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    if {$class eq "flop"} {
        set twin [$library findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
        if {$twin ne "NULL" && ![string match *__s* [$master getName]]} {
            set cell_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        }
    }
    if {$class ne "macro"} {
        set scan_area [expr {$scan_area + $cell_area}]
    }
}

# REPORT
set total 0
set total_area 0.0
puts [format "%-12s %8s %12s" class cells "area (um2)"]
foreach class {logic flop clock_gate latch inverter buffer tie macro} {
    puts [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
set plain [expr {$total - $count(buffer) - $count(tie) - $count(macro)}]
puts [format "%-12s %8d %12.1f" "all cells" $total $total_area]
puts [format "%-12s %8d" "without buffers, ties and macros" $plain]
puts [format "standard-cell area with scan flops: %.1f um2" $scan_area]
