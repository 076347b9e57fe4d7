/* Small ASAP7-like library for the engine unit tests: low Vt, fast corner */
library (tiny7_L_ff) {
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

  cell (INVx1_ASAP7_75t_L) {
    area : 0.044;
    cell_leakage_power : 2000;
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
          values ("6.25, 21.25", \
                  "10, 25");
        }
        cell_fall (delay_2x2) {
          values ("6.25, 21.25", \
                  "10, 25");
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

  cell (INVx2_ASAP7_75t_L) {
    area : 0.058;
    cell_leakage_power : 4000;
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
          values ("5.75, 13.25", \
                  "9.5, 17");
        }
        cell_fall (delay_2x2) {
          values ("5.75, 13.25", \
                  "9.5, 17");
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

  cell (BUFx2_ASAP7_75t_L) {
    area : 0.073;
    cell_leakage_power : 3200;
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
          values ("11.25, 26.25", \
                  "15, 30");
        }
        cell_fall (delay_2x2) {
          values ("11.25, 26.25", \
                  "15, 30");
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

  cell (BUFx4_ASAP7_75t_L) {
    area : 0.102;
    cell_leakage_power : 6400;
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
          values ("10.75, 18.25", \
                  "14.5, 22");
        }
        cell_fall (delay_2x2) {
          values ("10.75, 18.25", \
                  "14.5, 22");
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

  cell (NAND2x1_ASAP7_75t_L) {
    area : 0.073;
    cell_leakage_power : 2400;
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
          values ("7.25, 22.25", \
                  "11, 26");
        }
        cell_fall (delay_2x2) {
          values ("7.25, 22.25", \
                  "11, 26");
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
          values ("7.25, 22.25", \
                  "11, 26");
        }
        cell_fall (delay_2x2) {
          values ("7.25, 22.25", \
                  "11, 26");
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

  cell (NAND2x2_ASAP7_75t_L) {
    area : 0.131;
    cell_leakage_power : 4800;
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
          values ("6.75, 14.25", \
                  "10.5, 18");
        }
        cell_fall (delay_2x2) {
          values ("6.75, 14.25", \
                  "10.5, 18");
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
          values ("6.75, 14.25", \
                  "10.5, 18");
        }
        cell_fall (delay_2x2) {
          values ("6.75, 14.25", \
                  "10.5, 18");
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

  cell (TIEHIx1_ASAP7_75t_L) {
    area : 0.044;
    cell_leakage_power : 1200;
    pin (H) {
      direction : output;
      function : "1";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.29;
    leakage_power () {
      when : "!CLK & !D";
      value : 7200;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 8800;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 7600;
    }
    leakage_power () {
      when : "CLK & D";
      value : 8400;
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
          values ("5, 5", \
                  "5, 5");
        }
        fall_constraint (constraint_2x2) {
          values ("5, 5", \
                  "5, 5");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
        }
        fall_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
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
          values ("16.25, 31.25", \
                  "20, 35");
        }
        cell_fall (delay_2x2) {
          values ("16.25, 31.25", \
                  "20, 35");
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

  cell (DFFHQNx2_ASAP7_75t_L) {
    area : 0.306;
    leakage_power () {
      when : "!CLK & !D";
      value : 11200;
    }
    leakage_power () {
      when : "!CLK & D";
      value : 12800;
    }
    leakage_power () {
      when : "CLK & !D";
      value : 11600;
    }
    leakage_power () {
      when : "CLK & D";
      value : 12400;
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
          values ("5, 5", \
                  "5, 5");
        }
        fall_constraint (constraint_2x2) {
          values ("5, 5", \
                  "5, 5");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
        }
        fall_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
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
          values ("15.75, 23.25", \
                  "19.5, 27");
        }
        cell_fall (delay_2x2) {
          values ("15.75, 23.25", \
                  "19.5, 27");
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

  cell (DHLx1_ASAP7_75t_L) {
    area : 0.219;
    leakage_power () {
      when : "!D";
      value : 5600;
    }
    leakage_power () {
      when : "D";
      value : 6400;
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
          values ("4, 4", \
                  "4, 4");
        }
        fall_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
        }
        fall_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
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
          values ("13.75, 28.75", \
                  "17.5, 32.5");
        }
        cell_fall (delay_2x2) {
          values ("13.75, 28.75", \
                  "17.5, 32.5");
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
          values ("11.25, 26.25", \
                  "15, 30");
        }
        cell_fall (delay_2x2) {
          values ("11.25, 26.25", \
                  "15, 30");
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

  cell (DHLx2_ASAP7_75t_L) {
    area : 0.233;
    leakage_power () {
      when : "!D";
      value : 9600;
    }
    leakage_power () {
      when : "D";
      value : 10400;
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
          values ("4, 4", \
                  "4, 4");
        }
        fall_constraint (constraint_2x2) {
          values ("4, 4", \
                  "4, 4");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_falling;
        rise_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
        }
        fall_constraint (constraint_2x2) {
          values ("2, 2", \
                  "2, 2");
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
          values ("13.25, 20.75", \
                  "17, 24.5");
        }
        cell_fall (delay_2x2) {
          values ("13.25, 20.75", \
                  "17, 24.5");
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
          values ("10.75, 18.25", \
                  "14.5, 22");
        }
        cell_fall (delay_2x2) {
          values ("10.75, 18.25", \
                  "14.5, 22");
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
