# TEST STATE REGISTERS
# Test mode and BIST enable are TAP registers. Their cells have only an inverted output (QN), while
# an unmapped design shows Q, so the constant follows the name of the output pin.
proc hold_register {cells value} {
    foreach pin [get_pins -of_objects [get_cells $cells] -filter "direction == output"] {
        if {[string match */QN [get_full_name $pin]]} {
            # inverted output of the register
            set_case_analysis [expr {1 - $value}] $pin
        } else {
            # true output of the register
            set_case_analysis $value $pin
        }
    }
}
