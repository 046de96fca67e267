/* Small tile view for the buffer class case, slow corner */
library (rfe_tile_case_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  lu_table_template(constraint_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(delay_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("0,50");
  }
  lu_table_template(slew_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0,50");
  }
  lu_table_template(insertion_1) {
    variable_1 : input_net_transition;
    index_1("0,20,100");
  }
  cell (rfe_tile) {
    area : 100;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(insertion_1) {
          values("110,114,120");
        }
        cell_fall(insertion_1) {
          values("110,114,120");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(insertion_1) {
          values("130,136,145");
        }
        cell_fall(insertion_1) {
          values("130,136,145");
        }
      }
    }
    pin("rec_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2) {
          values("105,108","104,107");
        }
        fall_constraint(constraint_2) {
          values("105,108","104,107");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2) {
          values("-90,-85","-92,-87");
        }
        fall_constraint(constraint_2) {
          values("-90,-85","-92,-87");
        }
      }
    }
    pin("blk_valid") {
      direction : output;
      max_capacitance : 50;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2) {
          values("150,190","155,195");
        }
        rise_transition(slew_1) {
          values("10,60");
        }
        cell_fall(delay_2) {
          values("150,190","155,195");
        }
        fall_transition(slew_1) {
          values("10,60");
        }
      }
    }
  }
}
