library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    interface_timing : true;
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
      capacitance : 0.005;
    }
    pin("dout") {
      direction : input;
      capacitance : 0.004;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      capacitance : 0.003;
    }
  }
}
