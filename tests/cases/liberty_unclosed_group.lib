library(macro_unclosed_group) {
    delay_model : table_lookup;
    cell(macro_unclosed_group) {
        pin(clk) {
            direction : input;
            internal_power() {
                rise_power(scalar) {
                    values ("1.345")
                }
            }
        }
    cell_leakage_power : 128.9;
}
