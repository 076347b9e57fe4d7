/* Small ASAP7-like library for the engine unit tests: regular Vt, fast corner */
library (tiny7_R_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.77;
  nom_temperature : 0;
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

  cell (INVx1_ASAP7_75t_R) {
    area : 0.044;
    cell_leakage_power : 200;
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
          values ("8.5, 27.25", \
                  "12.25, 31");
        }
        cell_fall (delay_2x2) {
          values ("8.5, 27.25", \
                  "12.25, 31");
        }
        rise_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
        fall_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_R) {
    area : 0.058;
    cell_leakage_power : 400;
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
          values ("7.875, 17.25", \
                  "11.625, 21");
        }
        cell_fall (delay_2x2) {
          values ("7.875, 17.25", \
                  "11.625, 21");
        }
        rise_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
        fall_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.073;
    cell_leakage_power : 320;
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
          values ("13.5, 32.25", \
                  "17.25, 36");
        }
        cell_fall (delay_2x2) {
          values ("13.5, 32.25", \
                  "17.25, 36");
        }
        rise_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
        fall_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_R) {
    area : 0.102;
    cell_leakage_power : 640;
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
          values ("12.875, 22.25", \
                  "16.625, 26");
        }
        cell_fall (delay_2x2) {
          values ("12.875, 22.25", \
                  "16.625, 26");
        }
        rise_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
        fall_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
      }
    }
  }

  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.073;
    cell_leakage_power : 240;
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
          values ("9.5, 28.25", \
                  "13.25, 32");
        }
        cell_fall (delay_2x2) {
          values ("9.5, 28.25", \
                  "13.25, 32");
        }
        rise_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
        fall_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("9.5, 28.25", \
                  "13.25, 32");
        }
        cell_fall (delay_2x2) {
          values ("9.5, 28.25", \
                  "13.25, 32");
        }
        rise_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
        fall_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
      }
    }
  }

  cell (NAND2x2_ASAP7_75t_R) {
    area : 0.131;
    cell_leakage_power : 480;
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
          values ("8.875, 18.25", \
                  "12.625, 22");
        }
        cell_fall (delay_2x2) {
          values ("8.875, 18.25", \
                  "12.625, 22");
        }
        rise_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
        fall_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("8.875, 18.25", \
                  "12.625, 22");
        }
        cell_fall (delay_2x2) {
          values ("8.875, 18.25", \
                  "12.625, 22");
        }
        rise_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
        fall_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
      }
    }
  }

  cell (TIEHIx1_ASAP7_75t_R) {
    area : 0.044;
    cell_leakage_power : 120;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    leakage_power () {
      when : "!CLK & !D";
      value : 720;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 880;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 760;
    }
    leakage_power () {
      when : "CLK & D";
      value : 840;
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
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
        }
        fall_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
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
          values ("19.5, 38.25", \
                  "23.25, 42");
        }
        cell_fall (delay_2x2) {
          values ("19.5, 38.25", \
                  "23.25, 42");
        }
        rise_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
        fall_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
      }
    }
  }

  cell (DFFHQNx2_ASAP7_75t_R) {
    area : 0.306;
    leakage_power () {
      when : "!CLK & !D";
      value : 1120;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 1280;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 1160;
    }
    leakage_power () {
      when : "CLK & D";
      value : 1240;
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
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
        }
        fall_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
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
          values ("18.875, 28.25", \
                  "22.625, 32");
        }
        cell_fall (delay_2x2) {
          values ("18.875, 28.25", \
                  "22.625, 32");
        }
        rise_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
        fall_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
      }
    }
  }

  cell (DHLx1_ASAP7_75t_R) {
    area : 0.219;
    leakage_power () {
      when : "!D";
      value : 560;
    }
    leakage_power () {
      when : "D";
      value : 640;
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
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
        }
        fall_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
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
          values ("16.5, 35.25", \
                  "20.25, 39");
        }
        cell_fall (delay_2x2) {
          values ("16.5, 35.25", \
                  "20.25, 39");
        }
        rise_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
        fall_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
      }
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("14, 32.75", \
                  "17.75, 36.5");
        }
        cell_fall (delay_2x2) {
          values ("14, 32.75", \
                  "17.75, 36.5");
        }
        rise_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
        fall_transition (delay_2x2) {
          values ("7, 37", \
                  "7, 37");
        }
      }
    }
  }

  cell (DHLx2_ASAP7_75t_R) {
    area : 0.233;
    leakage_power () {
      when : "!D";
      value : 960;
    }
    leakage_power () {
      when : "D";
      value : 1040;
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
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
        }
        fall_constraint (constraint_2x2) {
          values ("3, 3", \
                  "3, 3");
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
          values ("15.875, 25.25", \
                  "19.625, 29");
        }
        cell_fall (delay_2x2) {
          values ("15.875, 25.25", \
                  "19.625, 29");
        }
        rise_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
        fall_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
      }
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("13.375, 22.75", \
                  "17.125, 26.5");
        }
        cell_fall (delay_2x2) {
          values ("13.375, 22.75", \
                  "17.125, 26.5");
        }
        rise_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
        fall_transition (delay_2x2) {
          values ("6, 21", \
                  "6, 21");
        }
      }
    }
  }

}
