library (grade_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40");
    index_2 ("0.5, 8");
  }
  lu_table_template (check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 40");
    index_2 ("5, 40");
  }
  cell (BUF_CASE) {
    area : 0.0729;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (delay_2x2) {
          values ("13.000, 29.900", \
                  "18.720, 37.856");
        }
        cell_fall (delay_2x2) {
          values ("12.376, 29.848", \
                  "17.888, 36.400");
        }
        rise_transition (delay_2x2) {
          values ("6.344, 41.808", \
                  "10.192, 45.760");
        }
        fall_transition (delay_2x2) {
          values ("5.928, 39.416", \
                  "9.464, 42.952");
        }
      }
    }
  }
  cell (DFF_CASE) {
    area : 0.2916;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      min_pulse_width_high : 24.960;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        rise_constraint (check_2x2) {
          values ("24.960, 24.960", \
                  "27.560, 27.560");
        }
      }
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ("14.768, 20.592", \
                  "10.504, 16.640");
        }
        fall_constraint (check_2x2) {
          values ("21.112, 26.104", \
                  "17.264, 22.256");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ("-4.1, 2.080", \
                  "-0.5, 6.552");
        }
        fall_constraint (check_2x2) {
          values ("-10.608, -3.7", \
                  "0.0, 1.560");
        }
      }
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_2x2) {
          values ("41.600, 60.528", \
                  "43.784, 62.712");
        }
        cell_fall (delay_2x2) {
          values ("40.040, 58.136", \
                  "42.224, 60.320");
        }
        rise_transition (delay_2x2) {
          values ("8.320, 42.640", \
                  "8.528, 42.744");
        }
        fall_transition (delay_2x2) {
          values ("7.904, 40.352", \
                  "8.008, 40.456");
        }
      }
    }
  }
}
