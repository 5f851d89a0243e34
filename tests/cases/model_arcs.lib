/* A model with three inputs and an output in the form that write_timing_model writes, for the
   test of scripts/model_checks.py. Written by hand. */
library (model_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.88000,  5.76000");
  }
  cell ("model_case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
        fall_constraint(scalar) {
          values("11.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.0");
        }
        fall_constraint(scalar) {
          values("-21.0");
        }
      }
    }
    pin("se") {
      direction : input;
      capacitance : 0.5;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-400.0");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.88000,  5.76000");
          values("100.0,110.0");
        }
        rise_transition(template_1) {
          index_1("2.88000,  5.76000");
          values("20.0,30.0");
        }
        cell_fall(template_1) {
          index_1("2.88000,  5.76000");
          values("90.0,100.0");
        }
        fall_transition(template_1) {
          index_1("2.88000,  5.76000");
          values("18.0,28.0");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0;
    }
  }
}
