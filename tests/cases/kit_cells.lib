/* Made-up cells for the kit update's tests: names follow the kit, content is cut down.
   A comment that mentions ff (IQ, IQN) { must not count. */
library (kit_cells_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.29;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (DHLx1_ASAP7_75t_SL) {
    area : 0.2;
    latch (IQ, IQN) {
      enable : "CLK";
      data_in : "D";
    }
  }
  cell (ICGx1_ASAP7_75t_SL) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    area : 0.3;
    statetable ("CLK ENA SE", "IQ") { \
      table : "L L L : - : L, \
               H - - : - : N";
    }
  }
  cell (NAND2xp33_ASAP7_75t_SL) {
    area : 0.08;
    pin (Y) {
      direction : output;
      function : "!(A * B)";
    }
  }
  cell (NAND2x1_ASAP7_75t_SL) {
    area : 0.09;
    pin (Y) {
      function : "!(A * B)";
      timing () {
        related_pin : "A";
        cell_rise (template) {
          values ("ff (1) latch (2) { cell (X) {");
        }
      }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.29;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
  cell (INVxp33_ASAP7_75t_R) {
    area : 0.04;
  }
}
