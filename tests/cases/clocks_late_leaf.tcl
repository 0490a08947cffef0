# ------------------------------------------------------------------------------
# clocks_late_leaf.tcl
# Doorbell input register clocked 100 ps late
# ------------------------------------------------------------------------------

# Stands for a port register hung on a late leaf of the clock tree: the net
# into its clock pin is given 100 ps more than its wire delay
set data_pin  [lindex [get_fanout -from [get_ports db_valid] -endpoints_only -flat] 0]
set register  [get_full_name [get_cells -of_objects $data_pin]]
set clock_pin [get_pins $register/CLK]
set before    [get_property $clock_pin arrival_max_rise]
set clock_net [get_nets -of_objects $clock_pin]
set driver    [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
set wire      0.0
if {[llength $driver]} {
    set wire [expr {$before - [get_property $driver arrival_max_rise]}]
} else {
    set driver [get_ports -of_objects $clock_net]
}
set_assigned_delay -net -from $driver -to $clock_pin [expr {$wire + 100.0}]
puts "clock of $register from [get_full_name $driver]: late arrival $before ps, now [get_property $clock_pin arrival_max_rise] ps"
