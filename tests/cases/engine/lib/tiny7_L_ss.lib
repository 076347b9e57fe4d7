/* Small ASAP7-like library for the engine unit tests: low Vt, slow corner */
library (tiny7_L_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.63;
  nom_temperature : 100;
  nom_process : 1;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 80");
    index_2 ("0.5, 8");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 80");
    index_2 ("5, 80");
  }

  cell (INVx1_ASAP7_75t_L) {
    area : 0.044;
    cell_leakage_power : 250;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 10;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("12.5, 42.5", \
                  "20, 50");
        }
        cell_fall (delay_2x2) {
          values ("12.5, 42.5", \
                  "20, 50");
        }
        rise_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
        fall_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_L) {
    area : 0.058;
    cell_leakage_power : 500;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "!A";
      max_capacitance : 20;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("11.5, 26.5", \
                  "19, 34");
        }
        cell_fall (delay_2x2) {
          values ("11.5, 26.5", \
                  "19, 34");
        }
        rise_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
        fall_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.073;
    cell_leakage_power : 400;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 8;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("22.5, 52.5", \
                  "30, 60");
        }
        cell_fall (delay_2x2) {
          values ("22.5, 52.5", \
                  "30, 60");
        }
        rise_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
        fall_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_L) {
    area : 0.102;
    cell_leakage_power : 800;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 16;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("21.5, 36.5", \
                  "29, 44");
        }
        cell_fall (delay_2x2) {
          values ("21.5, 36.5", \
                  "29, 44");
        }
        rise_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
        fall_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
      }
    }
  }

  cell (NAND2x1_ASAP7_75t_L) {
    area : 0.073;
    cell_leakage_power : 300;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!(A B)";
      max_capacitance : 4;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("14.5, 44.5", \
                  "22, 52");
        }
        cell_fall (delay_2x2) {
          values ("14.5, 44.5", \
                  "22, 52");
        }
        rise_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
        fall_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("14.5, 44.5", \
                  "22, 52");
        }
        cell_fall (delay_2x2) {
          values ("14.5, 44.5", \
                  "22, 52");
        }
        rise_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
        fall_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
      }
    }
  }

  cell (NAND2x2_ASAP7_75t_L) {
    area : 0.131;
    cell_leakage_power : 600;
    pin (A) {
      direction : input;
      capacitance : 1;
    }
    pin (B) {
      direction : input;
      capacitance : 1;
    }
    pin (Y) {
      direction : output;
      function : "!(A B)";
      max_capacitance : 12;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("13.5, 28.5", \
                  "21, 36");
        }
        cell_fall (delay_2x2) {
          values ("13.5, 28.5", \
                  "21, 36");
        }
        rise_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
        fall_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("13.5, 28.5", \
                  "21, 36");
        }
        cell_fall (delay_2x2) {
          values ("13.5, 28.5", \
                  "21, 36");
        }
        rise_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
        fall_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
      }
    }
  }

  cell (TIEHIx1_ASAP7_75t_L) {
    area : 0.044;
    cell_leakage_power : 150;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.29;
    leakage_power () {
      when : "!CLK & !D";
      value : 900;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 1100;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 950;
    }
    leakage_power () {
      when : "CLK & D";
      value : 1050;
    }
    ff (IQN, IQNN) {
      next_state : "!D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("10, 10", \
                  "10, 10");
        }
        fall_constraint (constraint_2x2) {
          values ("10, 10", \
                  "10, 10");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
        fall_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
      }
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      max_capacitance : 8;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("32.5, 62.5", \
                  "40, 70");
        }
        cell_fall (delay_2x2) {
          values ("32.5, 62.5", \
                  "40, 70");
        }
        rise_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
        fall_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
      }
    }
  }

  cell (DFFHQNx2_ASAP7_75t_L) {
    area : 0.306;
    leakage_power () {
      when : "!CLK & !D";
      value : 1400;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 1600;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 1450;
    }
    leakage_power () {
      when : "CLK & D";
      value : 1550;
    }
    ff (IQN, IQNN) {
      next_state : "!D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          values ("10, 10", \
                  "10, 10");
        }
        fall_constraint (constraint_2x2) {
          values ("10, 10", \
                  "10, 10");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
        fall_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
      }
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      max_capacitance : 16;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("31.5, 46.5", \
                  "39, 54");
        }
        cell_fall (delay_2x2) {
          values ("31.5, 46.5", \
                  "39, 54");
        }
        rise_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
        fall_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
      }
    }
  }

  cell (DHLx1_ASAP7_75t_L) {
    area : 0.219;
    leakage_power () {
      when : "!D";
      value : 700;
    }
    leakage_power () {
      when : "D";
      value : 800;
    }
    latch (IQ, IQN) {
      data_in : "D";
      enable : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 0.5;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (constraint_2x2) {
          values ("8, 8", \
                  "8, 8");
        }
        fall_constraint (constraint_2x2) {
          values ("8, 8", \
                  "8, 8");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
        fall_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 8;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("27.5, 57.5", \
                  "35, 65");
        }
        cell_fall (delay_2x2) {
          values ("27.5, 57.5", \
                  "35, 65");
        }
        rise_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
        fall_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
      }
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("22.5, 52.5", \
                  "30, 60");
        }
        cell_fall (delay_2x2) {
          values ("22.5, 52.5", \
                  "30, 60");
        }
        rise_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
        fall_transition (delay_2x2) {
          values ("14, 74", \
                  "14, 74");
        }
      }
    }
  }

  cell (DHLx2_ASAP7_75t_L) {
    area : 0.233;
    leakage_power () {
      when : "!D";
      value : 1200;
    }
    leakage_power () {
      when : "D";
      value : 1300;
    }
    latch (IQ, IQN) {
      data_in : "D";
      enable : "CLK";
    }
    pin (CLK) {
      direction : input;
      capacitance : 0.5;
      clock : true;
    }
    pin (D) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (constraint_2x2) {
          values ("8, 8", \
                  "8, 8");
        }
        fall_constraint (constraint_2x2) {
          values ("8, 8", \
                  "8, 8");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
        fall_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      max_capacitance : 16;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("26.5, 41.5", \
                  "34, 49");
        }
        cell_fall (delay_2x2) {
          values ("26.5, 41.5", \
                  "34, 49");
        }
        rise_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
        fall_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
      }
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("21.5, 36.5", \
                  "29, 44");
        }
        cell_fall (delay_2x2) {
          values ("21.5, 36.5", \
                  "29, 44");
        }
        rise_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
        fall_transition (delay_2x2) {
          values ("12, 42", \
                  "12, 42");
        }
      }
    }
  }

}
