/* Hand-written cells for the size budget test, leakage in pW */
library (size_budget_cells) {
  delay_model : table_lookup;
  leakage_power_unit : "1pW";
  time_unit : "1ns";
  voltage_unit : "1V";
  default_cell_leakage_power : 0;

  /* mean of the conditioned values, 1.0 nW; the attribute is not used */
  cell (t_buf_1) {
    area : 2.0;
    cell_leakage_power : 5000;
    leakage_power () {
      value : 1200;
      when : "A";
    }
    leakage_power () {
      value : 800;
      when : "!A";
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
    pin (A) {
      direction : "input";
    }
  }

  /* unconditioned value, 4.0 nW; the ground group counts nothing */
  cell (t_buf_4) {
    area : 4.0;
    leakage_power () {
      value : 4000;
    }
    leakage_power () {
      value : 9000;
      when : "A";
    }
    leakage_power () {
      value : 7777;
      related_pg_pin : VSS;
    }
    pin (X) {
      direction : "output";
      function : "(A)";
    }
    pin (A) {
      direction : "input";
    }
  }

  /* the smallest cell of the buffer function, but never a target */
  cell (t_bufx_1) {
    area : 1.0;
    dont_use : true;
    leakage_power () {
      value : 100;
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
    pin (A) {
      direction : "input";
    }
  }

  cell (t_inv_1) {
    area : 1.5;
    leakage_power () {
      value : 500;
    }
    pin (Y) {
      direction : "output";
      function : "!A";
    }
    pin (A) {
      direction : "input";
    }
  }

  cell (t_nand2_1) {
    area : 2.0;
    leakage_power () {
      value : 700;
    }
    pin (Y) {
      direction : "output";
      function : "!(A&B)";
    }
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
  }

  /* the same function written another way */
  cell (t_nand2_2) {
    area : 3.0;
    leakage_power () {
      value : 1500;
    }
    pin (Y) {
      direction : "output";
      function : "(!A)+(B')";
    }
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
  }

  cell (t_dff_1) {
    area : 8.0;
    leakage_power () {
      value : 3000;
    }
    ff (IQ, IQN) {
      next_state : "D";
      clocked_on : "CLK";
    }
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
    pin (D) {
      direction : "input";
    }
    pin (CLK) {
      direction : "input";
      clock : true;
    }
  }

  cell (t_lat_1) {
    area : 6.0;
    leakage_power () {
      value : 2000;
    }
    latch (IQ, IQN) {
      data_in : "D";
      enable : "G";
    }
    pin (Q) {
      direction : "output";
      function : "IQ";
    }
    pin (D) {
      direction : "input";
    }
    pin (G) {
      direction : "input";
    }
  }

  cell (t_icg_1) {
    area : 5.0;
    clock_gating_integrated_cell : "latch_posedge";
    leakage_power () {
      value : 1000;
    }
    statetable ("CLK GATE", "int_GATE") {
      table : "L L : - : L, \
               L H : - : H, \
               H - : - : N";
    }
    pin (int_GATE) {
      direction : "internal";
      internal_node : "int_GATE";
    }
    pin (GCLK) {
      direction : "output";
      state_function : "CLK * int_GATE";
    }
    pin (CLK) {
      direction : "input";
      clock : true;
    }
    pin (GATE) {
      direction : "input";
      clock_gate_enable_pin : true;
    }
  }

  /* only the cell attribute */
  cell (t_tie_hi) {
    area : 2.0;
    cell_leakage_power : 200;
    pin (H) {
      direction : "output";
      function : "1";
    }
  }

  cell (t_fill_1) {
    area : 1.0;
    cell_leakage_power : 0;
    dont_use : true;
    is_filler_cell : true;
  }

  cell (t_ant) {
    area : 1.0;
    dont_use : true;
    leakage_power () {
      value : 100;
      when : "A";
    }
    leakage_power () {
      value : 100;
      when : "!A";
    }
    pin (A) {
      direction : "input";
    }
  }
}
