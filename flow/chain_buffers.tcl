# Repair buffers strung one after another

proc chain_buffers {} {
    set chained {}
    foreach inst [get_cells -hierarchical *rebuffer*] {
        set name [get_full_name $inst]
        set input [get_nets -of_objects [get_pins $name/A]]
        set output [get_nets -of_objects [get_pins $name/X]]
        set neighbours [concat [get_pins -of_objects $input -filter "direction==output"] \
            [get_pins -of_objects $output -filter "direction==input"]]
        foreach pin $neighbours {
            if {[string match *rebuffer* [get_full_name [get_cells -of_objects $pin]]]} {
                lappend chained $name
                break
            }
        }
    }
    return $chained
}
