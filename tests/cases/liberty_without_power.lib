library(macro_without_power) {
    delay_model : table_lookup;
    time_unit : "1ns";
    capacitive_load_unit (1,pf);
    cell(macro_without_power) {
        area : 10.0;
        pin(clk) {
            direction : input;
            capacitance : 0.025;
            clock : true;
        }
        pin(rd_out) {
            direction : output;
            timing() {
                related_pin : "clk";
                timing_type : rising_edge;
                cell_rise(scalar) {
                    values ("0.218")
                }
                cell_fall(scalar) {
                    values ("0.218")
                }
                rise_transition(scalar) {
                    values ("0.009")
                }
                fall_transition(scalar) {
                    values ("0.009")
                }
            }
        }
    }
}
