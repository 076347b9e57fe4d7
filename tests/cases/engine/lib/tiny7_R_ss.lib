/* Small ASAP7-like library for the engine unit tests: regular Vt, slow corner */
library (tiny7_R_ss) {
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

  cell (INVx1_ASAP7_75t_R) {
    area : 0.044;
    cell_leakage_power : 25;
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
          values ("17, 54.5", \
                  "24.5, 62");
        }
        cell_fall (delay_2x2) {
          values ("17, 54.5", \
                  "24.5, 62");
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

  cell (INVx2_ASAP7_75t_R) {
    area : 0.058;
    cell_leakage_power : 50;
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
          values ("15.75, 34.5", \
                  "23.25, 42");
        }
        cell_fall (delay_2x2) {
          values ("15.75, 34.5", \
                  "23.25, 42");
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

  cell (BUFx2_ASAP7_75t_R) {
    area : 0.073;
    cell_leakage_power : 40;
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
          values ("27, 64.5", \
                  "34.5, 72");
        }
        cell_fall (delay_2x2) {
          values ("27, 64.5", \
                  "34.5, 72");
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

  cell (BUFx4_ASAP7_75t_R) {
    area : 0.102;
    cell_leakage_power : 80;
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
          values ("25.75, 44.5", \
                  "33.25, 52");
        }
        cell_fall (delay_2x2) {
          values ("25.75, 44.5", \
                  "33.25, 52");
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

  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.073;
    cell_leakage_power : 30;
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
          values ("19, 56.5", \
                  "26.5, 64");
        }
        cell_fall (delay_2x2) {
          values ("19, 56.5", \
                  "26.5, 64");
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
          values ("19, 56.5", \
                  "26.5, 64");
        }
        cell_fall (delay_2x2) {
          values ("19, 56.5", \
                  "26.5, 64");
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

  cell (NAND2x2_ASAP7_75t_R) {
    area : 0.131;
    cell_leakage_power : 60;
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
          values ("17.75, 36.5", \
                  "25.25, 44");
        }
        cell_fall (delay_2x2) {
          values ("17.75, 36.5", \
                  "25.25, 44");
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
          values ("17.75, 36.5", \
                  "25.25, 44");
        }
        cell_fall (delay_2x2) {
          values ("17.75, 36.5", \
                  "25.25, 44");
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

  cell (TIEHIx1_ASAP7_75t_R) {
    area : 0.044;
    cell_leakage_power : 15;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    leakage_power () {
      when : "!CLK & !D";
      value : 90;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 110;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 95;
    }
    leakage_power () {
      when : "CLK & D";
      value : 105;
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
          values ("16, 16", \
                  "16, 16");
        }
        fall_constraint (constraint_2x2) {
          values ("16, 16", \
                  "16, 16");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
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
          values ("39, 76.5", \
                  "46.5, 84");
        }
        cell_fall (delay_2x2) {
          values ("39, 76.5", \
                  "46.5, 84");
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

  cell (DFFHQNx2_ASAP7_75t_R) {
    area : 0.306;
    leakage_power () {
      when : "!CLK & !D";
      value : 140;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 160;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 145;
    }
    leakage_power () {
      when : "CLK & D";
      value : 155;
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
          values ("16, 16", \
                  "16, 16");
        }
        fall_constraint (constraint_2x2) {
          values ("16, 16", \
                  "16, 16");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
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
          values ("37.75, 56.5", \
                  "45.25, 64");
        }
        cell_fall (delay_2x2) {
          values ("37.75, 56.5", \
                  "45.25, 64");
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

  cell (DHLx1_ASAP7_75t_R) {
    area : 0.219;
    leakage_power () {
      when : "!D";
      value : 70;
    }
    leakage_power () {
      when : "D";
      value : 80;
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
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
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
          values ("33, 70.5", \
                  "40.5, 78");
        }
        cell_fall (delay_2x2) {
          values ("33, 70.5", \
                  "40.5, 78");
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
          values ("28, 65.5", \
                  "35.5, 73");
        }
        cell_fall (delay_2x2) {
          values ("28, 65.5", \
                  "35.5, 73");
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

  cell (DHLx2_ASAP7_75t_R) {
    area : 0.233;
    leakage_power () {
      when : "!D";
      value : 120;
    }
    leakage_power () {
      when : "D";
      value : 130;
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
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
        }
        fall_constraint (constraint_2x2) {
          values ("6, 6", \
                  "6, 6");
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
          values ("31.75, 50.5", \
                  "39.25, 58");
        }
        cell_fall (delay_2x2) {
          values ("31.75, 50.5", \
                  "39.25, 58");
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
          values ("26.75, 45.5", \
                  "34.25, 53");
        }
        cell_fall (delay_2x2) {
          values ("26.75, 45.5", \
                  "34.25, 53");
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
