set "::so::activity(clk)" {1.6e+09 0.5}
set "::so::activity(walk_start)" {236407 0.000295508}
set "::so::activity(scan_en)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
