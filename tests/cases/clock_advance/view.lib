/* ==========================================================================
   view.lib   Seven ports of the base func view at SS
   ========================================================================== */
library (brambling_func_SS) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.563");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.563");
  }
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.563");
    index_2("0,5,10,20,40,80,160,319.836");
  }
  lu_table_template(template_72) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.563");
    index_2("0,5,10,20,40,80,160,319.864");
  }
  lu_table_template(template_2410) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.563");
    index_2("0.1988,2.88,23.04,46.08,92.16");
  }
  lu_table_template(template_2411) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1988,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_2412) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,319.563");
    index_2("0.1988,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_2413) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1988,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("out_handle") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  cell ("brambling") {
    area : 18539.869;
    is_macro_cell : true;
    timing_model_type : extracted;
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
      capacitance : 1.6864;
      rise_capacitance : 1.686407;
      rise_capacitance_range (1.393891, 1.686407);
      fall_capacitance : 1.685507;
      fall_capacitance_range (1.383467, 1.685507);
      max_transition : 319.56259;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("85.51,85.64,85.77,86.07,86.15,84.7,82.27,77.12");
        }
        fall_constraint(template_1) {
 values("111.47,111.62,111.78,112.08,113.25,116.61,121.64,130.18");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("817.77295");
        }
        fall_constraint(scalar) {
          values("817.77295");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("287.04,288.44,289.84,292.84,298.88,307.29,318.38,331.98");
        }
        cell_fall(template_2) {
 values("304.87,306.28,307.7,310.7,317.29,328.1,342.92,363.37");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("327.23,328.63,330.04,333.04,339.07,347.48,358.57,372.17");
        }
        cell_fall(template_2) {
 values("348.65,350.06,351.48,354.48,361.06,371.87,386.69,407.14");
        }
      }
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 11.7506;
      rise_capacitance : 11.750630;
      rise_capacitance_range (11.640727, 11.750630);
      fall_capacitance : 11.748754;
      fall_capacitance_range (11.600530, 11.748754);
      max_transition : 302.67529;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 16.6843;
      rise_capacitance : 16.684294;
      rise_capacitance_range (16.547930, 16.684294);
      fall_capacitance : 16.683250;
      fall_capacitance_range (16.540066, 16.683250);
      max_transition : 286.26437;
    }
    pin("scan_mode") {
      direction : input;
      capacitance : 14.7587;
      rise_capacitance : 14.758677;
      rise_capacitance_range (14.217216, 14.758677);
      fall_capacitance : 14.756927;
      fall_capacitance_range (14.214324, 14.756927);
      max_transition : 287.23489;
    }
    pin("in_start") {
      direction : input;
      capacitance : 0.7228;
      rise_capacitance : 0.722754;
      rise_capacitance_range (0.583069, 0.722754);
      fall_capacitance : 0.722629;
      fall_capacitance_range (0.577039, 0.722629);
      max_transition : 319.83640;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_5) {
 values("224.06,222.31,220.55,217.11,210.57,200.41,186.29,166.42",\
 "225.53,223.77,222.02,218.57,212.04,201.88,187.75,167.88",\
 "227.00,225.25,223.49,220.05,213.51,203.36,189.23,169.36",\
 "230.15,228.40,226.64,223.20,216.66,206.50,192.38,172.51",\
 "236.49,234.73,232.98,229.53,223.00,212.84,198.71,178.84",\
 "245.32,243.56,241.81,238.36,231.83,221.67,207.54,187.67",\
 "256.96,255.21,253.45,250.01,243.47,233.31,219.19,199.32",\
 "271.24,269.48,267.73,264.29,257.75,247.59,233.47,213.59");
        }
        fall_constraint(template_5) {
 values("234.87,233.30,231.73,228.30,221.56,209.97,194.43,174.44",\
 "236.33,234.77,233.20,229.76,223.03,211.44,195.90,175.90",\
 "237.81,236.24,234.67,231.24,224.50,212.92,197.37,177.38",\
 "240.96,239.39,237.82,234.39,227.65,216.06,200.52,180.53",\
 "247.29,245.73,244.16,240.72,233.99,222.40,206.86,186.86",\
 "256.12,254.56,252.99,249.55,242.82,231.23,215.69,195.69",\
 "267.77,266.20,264.63,261.20,254.46,242.87,227.33,207.33",\
 "282.04,280.48,278.91,275.47,268.74,257.15,241.61,221.61");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_5) {
 values("28.13,30.07,32.00,35.81,43.03,54.34,70.09,92.36",\
 "26.81,28.74,30.67,34.48,41.71,53.01,68.77,91.03",\
 "25.47,27.41,29.34,33.15,40.37,51.67,67.43,89.70",\
 "22.62,24.56,26.49,30.30,37.53,48.83,64.59,86.85",\
 "16.88,18.82,20.75,24.56,31.78,43.09,58.84,81.11",\
 "8.89,10.82,12.76,16.57,23.79,35.09,50.85,73.12",\
 "-1.65,0.29,2.22,6.03,13.26,24.56,40.32,62.58",\
 "-14.56,-12.63,-10.70,-6.89,0.34,11.64,27.40,49.66");
        }
        fall_constraint(template_5) {
 values("30.76,32.49,34.22,38.02,45.43,58.10,75.05,97.21",\
 "29.43,31.16,32.90,36.70,44.10,56.77,73.73,95.88",\
 "28.09,29.83,31.56,35.36,42.77,55.44,72.39,94.55",\
 "25.25,26.98,28.72,32.52,39.92,52.59,69.54,91.70",\
 "19.51,21.24,22.97,26.77,34.18,46.85,63.80,85.96",\
 "11.51,13.24,14.98,18.78,26.19,38.85,55.81,77.96",\
 "0.98,2.71,4.45,8.25,15.65,28.32,45.28,67.43",\
 "-11.94,-10.21,-8.47,-4.67,2.73,15.40,32.36,54.51");
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
    pin("scan_in[4]") {
      direction : input;
      capacitance : 0.6729;
      rise_capacitance : 0.672887;
      rise_capacitance_range (0.533202, 0.672887);
      fall_capacitance : 0.672762;
      fall_capacitance_range (0.527172, 0.672762);
      max_transition : 319.86432;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_72) {
 values("225.03,223.25,221.47,218.01,211.27,201.00,186.54,167.12",\
 "226.50,224.72,222.94,219.47,212.74,202.46,188.00,168.58",\
 "227.97,226.19,224.41,220.95,214.22,203.94,189.48,170.06",\
 "231.12,229.34,227.56,224.10,217.36,207.09,192.63,173.21",\
 "237.46,235.67,233.89,230.43,223.70,213.42,198.96,179.54",\
 "246.29,244.50,242.73,239.26,232.53,222.25,207.79,188.37",\
 "257.93,256.15,254.37,250.91,244.17,233.90,219.44,200.02",\
 "272.21,270.43,268.65,265.19,258.45,248.18,233.72,214.30");
        }
        fall_constraint(template_72) {
 values("241.73,240.16,238.59,235.15,228.29,217.07,202.22,183.08",\
 "243.20,241.63,240.05,236.62,229.76,218.54,203.68,184.54",\
 "244.68,243.10,241.53,238.09,231.23,220.02,205.16,186.02",\
 "247.82,246.25,244.68,241.24,234.38,223.16,208.31,189.17",\
 "254.16,252.59,251.01,247.58,240.72,229.50,214.64,195.50",\
 "262.99,261.42,259.84,256.41,249.55,238.33,223.47,204.33",\
 "274.63,273.06,271.49,268.05,261.19,249.97,235.12,215.98",\
 "288.91,287.34,285.77,282.33,275.47,264.25,249.40,230.26");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_72) {
 values("-140.58,-138.61,-136.64,-132.82,-125.39,-114.02,-98.04,-76.52",\
 "-141.91,-139.93,-137.97,-134.15,-126.72,-115.35,-99.36,-77.84",\
 "-143.24,-141.27,-139.30,-135.48,-128.05,-116.68,-100.70,-79.18",\
 "-146.09,-144.12,-142.15,-138.33,-130.90,-119.53,-103.54,-82.02",\
 "-151.83,-149.86,-147.89,-144.07,-136.64,-125.27,-109.29,-87.77",\
 "-159.82,-157.85,-155.88,-152.06,-144.63,-133.27,-117.28,-95.76",\
 "-170.36,-168.39,-166.42,-162.60,-155.17,-143.80,-127.81,-106.29",\
 "-183.28,-181.30,-179.34,-175.52,-168.09,-156.72,-140.73,-119.21");
        }
        fall_constraint(template_72) {
 values("-143.87,-142.13,-140.39,-136.59,-129.01,-116.59,-100.13,-78.90",\
 "-145.19,-143.46,-141.72,-137.92,-130.33,-117.92,-101.45,-80.22",\
 "-146.53,-144.79,-143.05,-139.25,-131.67,-119.25,-102.79,-81.56",\
 "-149.38,-147.64,-145.90,-142.10,-134.52,-122.10,-105.63,-84.40",\
 "-155.12,-153.38,-151.64,-147.84,-140.26,-127.84,-111.37,-90.15",\
 "-163.11,-161.37,-159.63,-155.83,-148.25,-135.83,-119.37,-98.14",\
 "-173.64,-171.91,-170.17,-166.37,-158.79,-146.37,-129.90,-108.67",\
 "-186.56,-184.83,-183.09,-179.29,-171.70,-159.29,-142.82,-121.59");
        }
      }
    }
    }
    bus("out_handle") {
      bus_type : out_handle;
      direction : output;
      capacitance : 0.0000;
    pin("out_handle[9]") {
      direction : output;
      capacitance : 0.1988;
      rise_capacitance : 0.198819;
      rise_capacitance_range (0.198819, 0.198819);
      fall_capacitance : 0.198819;
      fall_capacitance_range (0.198819, 0.198819);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2410) {
 values("374.00,383.51,446.38,517.45,659.65",\
 "385.25,394.76,457.63,528.70,670.90",\
 "393.24,402.76,465.62,536.69,678.90",\
 "403.78,413.30,476.16,547.23,689.43",\
 "416.70,426.21,489.08,560.15,702.35");
        }
        rise_transition(template_2411) {
 values("8.4,16.69,26.9,48.08,91.15,178.28,352.89,702.67");
        }
        cell_fall(template_2412) {
 values("375.47,383.81,391.44,432.47,486.31,593.77",\
 "386.72,395.05,402.68,443.71,497.56,605.01",\
 "394.71,403.04,410.68,451.70,505.55,613.01",\
 "405.25,413.58,421.22,462.24,516.08,623.55",\
 "418.17,426.50,434.14,475.16,529.00,636.47");
        }
        fall_transition(template_2413) {
 values("8.95,14.83,37.11,67.66,130.11,255.9,508.38");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2410) {
 values("439.71,450.20,519.73,598.27,755.43",\
 "452.13,462.63,532.16,610.70,767.85",\
 "460.97,471.47,540.99,619.53,776.68",\
 "472.61,483.10,552.63,631.17,788.32",\
 "486.89,497.38,566.91,645.45,802.60");
        }
        rise_transition(template_2411) {
 values("8.41,16.7,26.92,48.09,91.17,178.28,352.9,702.69");
        }
        cell_fall(template_2412) {
 values("440.75,449.97,458.40,503.76,563.28,682.04",\
 "453.17,462.39,470.83,516.19,575.70,694.46",\
 "462.01,471.22,479.66,525.02,584.53,703.29",\
 "473.65,482.87,491.30,536.66,596.17,714.94",\
 "487.93,497.15,505.58,550.94,610.45,729.22");
        }
        fall_transition(template_2413) {
 values("9.01,14.88,37.17,67.72,130.16,255.95,508.44");
        }
      }
    }
    }
  }
}
