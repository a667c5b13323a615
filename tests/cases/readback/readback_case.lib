library (readback_case) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1pW" ;
  nom_voltage : 0.7 ;
  nom_temperature : 25 ;
  nom_process : 1 ;
  voltage_map (VDD, 0.7) ;
  voltage_map (VSS, 0) ;
  type (bus_2) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
  }
  cell (readback_case) {
    area : 100 ;
    pg_pin (VDD) {
      pg_type : primary_power ;
      voltage_name : VDD ;
    }
    pg_pin (VSS) {
      pg_type : primary_ground ;
      voltage_name : VSS ;
    }
    pin (clk) {
      direction : input ;
      capacitance : 1 ;
    }
    bus (data) {
      bus_type : bus_2 ;
      direction : input ;
      capacitance : 1 ;
    }
    pin (ready) {
      direction : output ;
    }
  }
}
