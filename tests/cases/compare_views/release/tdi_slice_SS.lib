library (tdi_slice_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80,242.077");
    index_2("2.2403,23.04,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("2.2403,23.04,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,242.077");
    index_2("0,40,319.511");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    index_1("0,40,242.077");
  }
  type ("cal_rsp_data") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 27;
    bit_to : 25;
  }
  cell ("tdi_slice") {
    area : 17273.065;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 25.5417;
      max_transition : 242.07678;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_4) {
 values("103,103.17,104.05");
        }
        fall_constraint(template_4) {
 values("108.43,108.95,117.48");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_4) {
 values("138.61,139.82,151.82");
        }
        cell_fall(template_4) {
 values("141.03,142.98,172.54");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_4) {
 values("288.44,291.82,341.5");
        }
        cell_fall(template_4) {
 values("299.28,302.83,356.33");
        }
      }
    }
    pin("cfg_valid") {
      direction : input;
      capacitance : 1.7750;
      rise_capacitance : 1.775015;
      rise_capacitance_range (1.635330, 1.775015);
      fall_capacitance : 1.774890;
      fall_capacitance_range (1.629300, 1.774890);
      max_transition : 319.51123;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("175.37,171.79,118.55",\
 "178.91,175.33,122.1",\
 "231.03,227.46,174.22");
        }
        fall_constraint(template_3) {
 values("186.17,183.02,127.23",\
 "189.71,186.56,130.77",\
 "241.84,238.69,182.9");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-103.92,-99.96,-41.17",\
 "-107.13,-103.17,-44.37",\
 "-154.74,-150.78,-91.98");
        }
        fall_constraint(template_3) {
 values("-104.86,-101.38,-39.68",\
 "-108.06,-104.58,-42.89",\
 "-155.68,-152.2,-90.5");
        }
      }
    }
    pin("hdr_valid") {
      direction : output;
      capacitance : 2.2403;
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("449.31,601.72,759.65",\
 "462.16,614.57,772.5",\
 "502.81,655.21,813.14");
        }
        rise_transition(template_2) {
 values("23.17,191.98,761.52");
        }
        cell_fall(template_1) {
 values("450.69,566.25,683.8",\
 "463.54,579.1,696.65",\
 "504.18,619.74,737.29");
        }
        fall_transition(template_2) {
 values("19.71,146.07,576.35");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("469.71,622.12,780.05",\
 "476.46,628.87,786.8",\
 "522.73,675.13,833.07");
        }
        rise_transition(template_2) {
 values("23.26,191.99,761.52");
        }
        cell_fall(template_1) {
 values("471.35,586.87,704.42",\
 "478.09,593.62,711.17",\
 "524.42,639.99,757.54");
        }
        fall_transition(template_2) {
 values("19.72,146.08,576.35");
        }
      }
    }
    bus("cal_rsp_data") {
      bus_type : cal_rsp_data;
      direction : input;
      capacitance : 0.0000;
    pin("cal_rsp_data[27]") {
      direction : input;
      capacitance : 0.0482;
      max_transition : 320.00000;
    }
    pin("cal_rsp_data[26]") {
      direction : input;
      capacitance : 0.6120;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("-9.84,-11.38,-53.85",\
 "-8.03,-9.62,-52.09",\
 "44.09,42.5,0.03");
        }
        fall_constraint(template_3) {
 values("-6.2,-7.76,-50.35",\
 "-4.39,-6,-48.59",\
 "47.73,46.12,3.53");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("57.37,61.15,119.88",\
 "55.76,59.55,118.28",\
 "8.55,12.33,71.06");
        }
        fall_constraint(template_3) {
 values("63.52,67,126.57",\
 "61.91,65.39,124.97",\
 "14.7,18.18,77.75");
        }
      }
    }
    pin("cal_rsp_data[25]") {
      direction : input;
      capacitance : 0.6841;
      max_transition : 320.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("12.41,10.87,-31.6",\
 "14.22,12.63,-29.84",\
 "66.34,64.75,22.28");
        }
        fall_constraint(template_3) {
 values("16.05,14.49,-28.1",\
 "17.86,16.25,-26.34",\
 "69.98,68.37,25.78");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("35.12,38.9,97.63",\
 "33.51,37.3,96.03",\
 "-13.7,-9.92,48.81");
        }
        fall_constraint(template_3) {
 values("41.27,44.75,104.32",\
 "39.66,43.14,102.72",\
 "-7.55,-4.07,55.5");
        }
      }
    }
    }
  }
}
