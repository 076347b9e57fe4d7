/* Small ASAP7-like library for the engine unit tests: regular Vt, typical corner */
library (tiny7_R_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_voltage : 0.7;
  nom_temperature : 25;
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
    cell_leakage_power : 50;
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
          values ("12.75, 40.875", \
                  "18.375, 46.5");
        }
        cell_fall (delay_2x2) {
          values ("12.75, 40.875", \
                  "18.375, 46.5");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
    }
  }

  cell (INVx2_ASAP7_75t_R) {
    area : 0.058;
    cell_leakage_power : 100;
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
          values ("11.812, 25.875", \
                  "17.438, 31.5");
        }
        cell_fall (delay_2x2) {
          values ("11.812, 25.875", \
                  "17.438, 31.5");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.073;
    cell_leakage_power : 80;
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
          values ("20.25, 48.375", \
                  "25.875, 54");
        }
        cell_fall (delay_2x2) {
          values ("20.25, 48.375", \
                  "25.875, 54");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
    }
  }

  cell (BUFx4_ASAP7_75t_R) {
    area : 0.102;
    cell_leakage_power : 160;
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
          values ("19.312, 33.375", \
                  "24.938, 39");
        }
        cell_fall (delay_2x2) {
          values ("19.312, 33.375", \
                  "24.938, 39");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.073;
    cell_leakage_power : 60;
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
          values ("14.25, 42.375", \
                  "19.875, 48");
        }
        cell_fall (delay_2x2) {
          values ("14.25, 42.375", \
                  "19.875, 48");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("14.25, 42.375", \
                  "19.875, 48");
        }
        cell_fall (delay_2x2) {
          values ("14.25, 42.375", \
                  "19.875, 48");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
    }
  }

  cell (NAND2x2_ASAP7_75t_R) {
    area : 0.131;
    cell_leakage_power : 120;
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
          values ("13.312, 27.375", \
                  "18.938, 33");
        }
        cell_fall (delay_2x2) {
          values ("13.312, 27.375", \
                  "18.938, 33");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
      timing () {
        related_pin : "B";
        timing_sense : negative_unate;
        cell_rise (delay_2x2) {
          values ("13.312, 27.375", \
                  "18.938, 33");
        }
        cell_fall (delay_2x2) {
          values ("13.312, 27.375", \
                  "18.938, 33");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (TIEHIx1_ASAP7_75t_R) {
    area : 0.044;
    cell_leakage_power : 30;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    leakage_power () {
      when : "!CLK & !D";
      value : 180;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 220;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 190;
    }
    leakage_power () {
      when : "CLK & D";
      value : 210;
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
          values ("12, 12", \
                  "12, 12");
        }
        fall_constraint (constraint_2x2) {
          values ("12, 12", \
                  "12, 12");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
        }
        fall_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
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
          values ("29.25, 57.375", \
                  "34.875, 63");
        }
        cell_fall (delay_2x2) {
          values ("29.25, 57.375", \
                  "34.875, 63");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
    }
  }

  cell (DFFHQNx2_ASAP7_75t_R) {
    area : 0.306;
    leakage_power () {
      when : "!CLK & !D";
      value : 280;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 320;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 290;
    }
    leakage_power () {
      when : "CLK & D";
      value : 310;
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
          values ("12, 12", \
                  "12, 12");
        }
        fall_constraint (constraint_2x2) {
          values ("12, 12", \
                  "12, 12");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
        }
        fall_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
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
          values ("28.312, 42.375", \
                  "33.938, 48");
        }
        cell_fall (delay_2x2) {
          values ("28.312, 42.375", \
                  "33.938, 48");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

  cell (DHLx1_ASAP7_75t_R) {
    area : 0.219;
    leakage_power () {
      when : "!D";
      value : 140;
    }
    leakage_power () {
      when : "D";
      value : 160;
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
          values ("9, 9", \
                  "9, 9");
        }
        fall_constraint (constraint_2x2) {
          values ("9, 9", \
                  "9, 9");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
        }
        fall_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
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
          values ("24.75, 52.875", \
                  "30.375, 58.5");
        }
        cell_fall (delay_2x2) {
          values ("24.75, 52.875", \
                  "30.375, 58.5");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("21, 49.125", \
                  "26.625, 54.75");
        }
        cell_fall (delay_2x2) {
          values ("21, 49.125", \
                  "26.625, 54.75");
        }
        rise_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
        fall_transition (delay_2x2) {
          values ("10.5, 55.5", \
                  "10.5, 55.5");
        }
      }
    }
  }

  cell (DHLx2_ASAP7_75t_R) {
    area : 0.233;
    leakage_power () {
      when : "!D";
      value : 240;
    }
    leakage_power () {
      when : "D";
      value : 260;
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
          values ("9, 9", \
                  "9, 9");
        }
        fall_constraint (constraint_2x2) {
          values ("9, 9", \
                  "9, 9");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
        }
        fall_constraint (constraint_2x2) {
          values ("4.5, 4.5", \
                  "4.5, 4.5");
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
          values ("23.812, 37.875", \
                  "29.438, 43.5");
        }
        cell_fall (delay_2x2) {
          values ("23.812, 37.875", \
                  "29.438, 43.5");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
      timing () {
        related_pin : "D";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) {
          values ("20.062, 34.125", \
                  "25.688, 39.75");
        }
        cell_fall (delay_2x2) {
          values ("20.062, 34.125", \
                  "25.688, 39.75");
        }
        rise_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
        fall_transition (delay_2x2) {
          values ("9, 31.5", \
                  "9, 31.5");
        }
      }
    }
  }

}
