/* Hand-written test model for scripts/model_vs_signoff.py (tests/cases/model_vs_signoff/README.rst) */
library (case_model) {
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  lu_table_template (delay_template) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0, 100") ;
    index_2 ("2, 12") ;
  }
  cell (case_block) {
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.0 ;
    }
    pin (d) {
      direction : input ;
      capacitance : 0.5 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("50") ; }
        fall_constraint (scalar) { values ("50") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("10") ; }
        fall_constraint (scalar) { values ("10") ; }
      }
    }
    pin (q) {
      direction : output ;
      capacitance : 2.0 ;
      rise_capacitance : 2.0 ;
      fall_capacitance : 2.0 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        sdf_cond : "1'b1" ;
        cell_rise (delay_template) { values ("100, 200", "100, 200") ; }
        cell_fall (delay_template) { values ("100, 200", "100, 200") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (delay_template) { values ("100, 200", "100, 200") ; }
        cell_fall (delay_template) { values ("100, 200", "100, 200") ; }
      }
    }
  }
}
