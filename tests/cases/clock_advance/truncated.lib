/* ==========================================================================
   truncated.lib   view.lib cut off inside a hold table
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
