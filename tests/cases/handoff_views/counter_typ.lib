library (counter_typ) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  nom_temperature : 25.0;
  nom_voltage : 0.7;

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
          values("16.20000");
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
          values("96.40000,99.50000,105.20000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  2.88000,  5.76000");
          values("95.10000,98.00000,103.00000");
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
          values("87.00000,90.10000,95.70000");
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
          values("88.80000,91.90000,97.50000");
        }
      }
    }
    }
  }
}
