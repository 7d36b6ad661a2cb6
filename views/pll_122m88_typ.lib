/* ============================================================================
 * pll_122m88_typ.lib : PLL timing view, typical corner
 * ============================================================================ */
library (pll_122m88_typ_1p20V_25C) {
  technology (cmos) ;
  delay_model : table_lookup ;
  revision    : 1.0 ;

  time_unit               : "1ns" ;
  voltage_unit            : "1V" ;
  current_unit            : "1uA" ;
  capacitive_load_unit (1, pf) ;
  leakage_power_unit      : "1nW" ;
  pulling_resistance_unit : "1kohm" ;

  input_threshold_pct_rise      : 50 ;
  input_threshold_pct_fall      : 50 ;
  output_threshold_pct_rise     : 50 ;
  output_threshold_pct_fall     : 50 ;
  slew_lower_threshold_pct_rise : 30 ;
  slew_upper_threshold_pct_rise : 70 ;
  slew_lower_threshold_pct_fall : 30 ;
  slew_upper_threshold_pct_fall : 70 ;
  slew_derate_from_library      : 1 ;

  nom_process     : 1 ;
  nom_temperature : 25 ;
  nom_voltage     : 1.2 ;

  operating_conditions (typ_1p20V_25C) {
    process     : 1 ;
    temperature : 25 ;
    voltage     : 1.2 ;
    tree_type   : "balanced_tree" ;
  }
  default_operating_conditions : typ_1p20V_25C ;

  /* The analog pair comes from its own 1.2 V source at every corner. */
  voltage_map (VDD,  1.2) ;
  voltage_map (VSS,  0.0) ;
  voltage_map (AVDD, 1.2) ;
  voltage_map (AVSS, 0.0) ;

  default_max_transition     : 1.0 ;
  default_fanout_load        : 1.0 ;
  default_input_pin_cap      : 0.0 ;
  default_output_pin_cap     : 0.0 ;
  default_inout_pin_cap      : 0.0 ;
  default_cell_leakage_power : 0.0 ;

  lu_table_template (pll_delay_4x4) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0.02, 0.1, 0.4, 1.0") ;
    index_2 ("0.005, 0.025, 0.1, 0.25") ;
  }

  type (TRIM_3_0) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from  : 3 ;
    bit_to    : 0 ;
    downto    : true ;
  }

  cell (pll_122m88) {
    area          : 43200 ;
    is_macro_cell : true ;
    dont_touch    : true ;
    dont_use      : true ;

    /* ----------------------------------------------------------------------
     * Supplies
     * ---------------------------------------------------------------------- */
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type      : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type      : primary_ground ;
    }
    /* Analog pair, 3 mA DC at 1.2 V (3.6 mW) */
    pg_pin (AVDD) {
      voltage_name : AVDD ;
      pg_type      : primary_power ;
    }
    pg_pin (AVSS) {
      voltage_name : AVSS ;
      pg_type      : primary_ground ;
    }

    cell_leakage_power : 3602000 ;
    leakage_power () {
      related_pg_pin : VDD ;
      value          : 2000 ;
    }
    leakage_power () {
      related_pg_pin : AVDD ;
      value          : 3600000 ;
    }
    leakage_current () {
      pg_current (AVDD) {
        value : 3000 ;
      }
      pg_current (AVSS) {
        value : -3000 ;
      }
    }

    /* ----------------------------------------------------------------------
     * Clocks
     * ---------------------------------------------------------------------- */
    pin (REF_CLK) {
      direction          : input ;
      clock              : true ;
      capacitance        : 0.006 ;
      max_transition     : 0.5 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }
    pin (BYP_CLK) {
      direction          : input ;
      clock              : true ;
      capacitance        : 0.004 ;
      max_transition     : 0.5 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }

    /* ----------------------------------------------------------------------
     * Controls, sampled on REF_CLK rising
     * ---------------------------------------------------------------------- */
    pin (EN) {
      direction          : input ;
      capacitance        : 0.003 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "REF_CLK" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.5") ;
        }
        fall_constraint (scalar) {
          values ("1.5") ;
        }
      }
      timing () {
        related_pin : "REF_CLK" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.8") ;
        }
        fall_constraint (scalar) {
          values ("0.8") ;
        }
      }
    }
    bus (TRIM) {
      bus_type           : TRIM_3_0 ;
      direction          : input ;
      capacitance        : 0.003 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "REF_CLK" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("1.5") ;
        }
        fall_constraint (scalar) {
          values ("1.5") ;
        }
      }
      timing () {
        related_pin : "REF_CLK" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("0.8") ;
        }
        fall_constraint (scalar) {
          values ("0.8") ;
        }
      }
    }

    /* Static mode select, held by test_mode */
    pin (BYPASS) {
      direction          : input ;
      capacitance        : 0.003 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }

    /* ----------------------------------------------------------------------
     * Outputs
     * ---------------------------------------------------------------------- */
    /* Asynchronous to every clock, so it has no arc */
    pin (LOCK) {
      direction          : output ;
      max_capacitance    : 0.1 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
    }

    /* Only the bypass has an arc. The locked output is a clock source
     * and is not timed from REF_CLK. */
    pin (CLK_OUT) {
      direction          : output ;
      max_capacitance    : 0.25 ;
      max_transition     : 0.5 ;
      related_power_pin  : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin  : "BYP_CLK" ;
        timing_sense : positive_unate ;
        timing_type  : combinational ;
        cell_rise (pll_delay_4x4) {
          values ("0.190, 0.203, 0.245, 0.336", \
                  "0.196, 0.210, 0.252, 0.343", \
                  "0.217, 0.231, 0.273, 0.364", \
                  "0.252, 0.266, 0.308, 0.399") ;
        }
        cell_fall (pll_delay_4x4) {
          values ("0.182, 0.196, 0.242, 0.329", \
                  "0.189, 0.203, 0.249, 0.336", \
                  "0.210, 0.224, 0.270, 0.357", \
                  "0.245, 0.259, 0.305, 0.392") ;
        }
        rise_transition (pll_delay_4x4) {
          values ("0.023, 0.045, 0.128, 0.293", \
                  "0.026, 0.049, 0.131, 0.296", \
                  "0.034, 0.056, 0.139, 0.304", \
                  "0.045, 0.068, 0.150, 0.315") ;
        }
        fall_transition (pll_delay_4x4) {
          values ("0.021, 0.041, 0.116, 0.266", \
                  "0.024, 0.045, 0.120, 0.270", \
                  "0.031, 0.052, 0.127, 0.278", \
                  "0.041, 0.062, 0.139, 0.291") ;
        }
      }
    }
  }
}
