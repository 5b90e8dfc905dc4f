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
          values ("12.5, 30.1", \
                  "18.0, 36.4");
        }
        cell_fall (delay_2x2) {
          values ("11.9, 28.7", \
                  "17.2, 35.0");
        }
        rise_transition (delay_2x2) {
          values ("6.1, 40.2", \
                  "9.8, 44.0");
        }
        fall_transition (delay_2x2) {
          values ("5.7, 37.9", \
                  "9.1, 41.3");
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
      min_pulse_width_high : 24.0;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        rise_constraint (check_2x2) {
          values ("24.0, 24.0", \
                  "26.5, 26.5");
        }
      }
    }
    pin (D) {
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (check_2x2) {
          values ("14.2, 19.8", \
                  "10.1, 16.0");
        }
        fall_constraint (check_2x2) {
          values ("20.3, 25.1", \
                  "16.6, 21.4");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (check_2x2) {
          values ("-4.1, 2.0", \
                  "-0.5, 6.3");
        }
        fall_constraint (check_2x2) {
          values ("-10.2, -3.7", \
                  "0.0, 1.5");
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
          values ("40.0, 58.2", \
                  "42.1, 60.3");
        }
        cell_fall (delay_2x2) {
          values ("38.5, 55.9", \
                  "40.6, 58.0");
        }
        rise_transition (delay_2x2) {
          values ("8.0, 41.0", \
                  "8.2, 41.1");
        }
        fall_transition (delay_2x2) {
          values ("7.6, 38.8", \
                  "7.7, 38.9");
        }
      }
    }
  }
}
