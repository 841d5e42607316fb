library (case_block_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);

  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("out_data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("case_block") {
    area : 116.64;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.62;
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.51;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("19.8");
        }
        fall_constraint(scalar) {
          values("18.2");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("44.9");
        }
        cell_fall(scalar) {
          values("41.6");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.48;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.55;
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
    }
    bus("out_data") {
      bus_type : out_data;
      direction : output;
    }
  }
}
