library (block_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("2,22");
  }
  type (data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[0]") {
        direction : input;
        capacitance : 0.8;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_2x2) {
            values("-20,-10",\
                   "-30,-20");
          }
          fall_constraint(check_2x2) {
            values("-15,-5", "-25,-15");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check_2x2) {
            values("60,50", "70,60");
          }
          fall_constraint(check_2x2) {
            values("55,45", "65,55");
          }
        }
      }
      pin("data[1]") {
        direction : input;
        capacitance : 0.8;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_2x2) {
            values("-22,-12",\
                   "-32,-22");
          }
          fall_constraint(check_2x2) {
            values("-17,-7", "-27,-17");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check_2x2) {
            values("62,52", "72,62");
          }
          fall_constraint(check_2x2) {
            values("57,47", "67,57");
          }
        }
      }
    }
    pin("ready") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("300,340", "320,360");
        }
        cell_fall(delay_2x2) {
          values("290,330", "310,350");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("280,320", "300,340");
        }
        cell_fall(delay_2x2) {
          values("270,310", "290,330");
        }
      }
    }
  }
}
