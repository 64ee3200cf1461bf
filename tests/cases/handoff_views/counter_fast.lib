library (counter_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000,  5.76000");
  }
  type ("count") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("counter") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.2000;
    }
    pin("enable") {
      direction : input;
      capacitance : 0.6000;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("12.80000");
        }
      }
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.6000;
    }
    pin("done") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("78.60000,81.10000,85.70000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("77.50000,79.90000,83.90000");
        }
      }
    }
    bus("count") {
      bus_type : count;
      direction : output;
      capacitance : 0.0000;
    pin("count[1]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("70.90000,73.40000,77.90000");
        }
      }
    }
    pin("count[0]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("72.30000,74.80000,79.40000");
        }
      }
    }
    }
  }
}
