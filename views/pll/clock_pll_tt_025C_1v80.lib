/* Timing view of clock_pll at tt_025C_1v80 */
library ("clock_pll_tt_025C_1v80") {
    technology ("cmos");
    delay_model : "table_lookup";
    bus_naming_style : "%s[%d]";
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    pulling_resistance_unit : "1kohm";
    leakage_power_unit : "1nW";
    capacitive_load_unit (1.0, "pf");

    default_inout_pin_cap : 0.0;
    default_input_pin_cap : 0.0;
    default_output_pin_cap : 0.0;
    default_fanout_load : 1.0;
    default_max_transition : 1.5;
    default_cell_leakage_power : 0.0;
    default_leakage_power_density : 0.0;

    input_threshold_pct_rise : 50.0;
    input_threshold_pct_fall : 50.0;
    output_threshold_pct_rise : 50.0;
    output_threshold_pct_fall : 50.0;
    slew_lower_threshold_pct_rise : 20.0;
    slew_lower_threshold_pct_fall : 20.0;
    slew_upper_threshold_pct_rise : 80.0;
    slew_upper_threshold_pct_fall : 80.0;
    slew_derate_from_library : 1.0;

    nom_process : 1.0;
    nom_temperature : 25.0;
    nom_voltage : 1.80;
    operating_conditions ("tt_025C_1v80") {
        process : 1.0;
        temperature : 25.0;
        voltage : 1.80;
        tree_type : "balanced_tree";
    }
    default_operating_conditions : "tt_025C_1v80";

    voltage_map (VDDA, 1.80);
    voltage_map (VSSA, 0.0);

    type (cfg_bus) {
        base_type : array;
        data_type : bit;
        bit_width : 6;
        bit_from : 5;
        bit_to : 0;
        downto : true;
    }

    cell ("clock_pll") {
        area : 28800.0;
        is_macro_cell : true;
        is_pll_cell : true;
        dont_touch : true;
        dont_use : true;
        interface_timing : true;

        pg_pin (VDDA) {
            voltage_name : VDDA;
            pg_type : primary_power;
        }
        pg_pin (VSSA) {
            voltage_name : VSSA;
            pg_type : primary_ground;
        }

        /* The 2.5 mA on VDDA is given to the power analysis as the macro's own figure,
           so the view states none and it is not counted twice. */
        cell_leakage_power : 0.0;

        pin (REF) {
            direction : input;
            clock : true;
            is_pll_reference_pin : true;
            capacitance : 0.0020;
            max_transition : 0.5;
            related_power_pin : VDDA;
            related_ground_pin : VSSA;
        }

        pin (FB) {
            direction : input;
            clock : true;
            is_pll_feedback_pin : true;
            capacitance : 0.0020;
            max_transition : 0.5;
            related_power_pin : VDDA;
            related_ground_pin : VSSA;
        }

        pin (CLK) {
            direction : output;
            is_pll_output_pin : true;
            max_capacitance : 0.10;
            related_power_pin : VDDA;
            related_ground_pin : VSSA;
        }

        pin (LOCK) {
            direction : output;
            max_capacitance : 0.05;
            related_power_pin : VDDA;
            related_ground_pin : VSSA;
        }

        bus (CFG) {
            bus_type : cfg_bus;
            direction : input;
            capacitance : 0.0015;
            related_power_pin : VDDA;
            related_ground_pin : VSSA;
        }
    }
}
