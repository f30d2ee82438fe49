  /* A four-input OAI that no excluded family names; the cell rule must catch it */
  /* expect: sg13g2_o22ai_1 is excluded by the rule (combinational, 4 inputs) but is not a listed family */
  cell (sg13g2_o22ai_1) {
    area : 12.7008;
    pin (A1) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (A2) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (B1) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (B2) {
      direction : "input";
      capacitance : 0.003;
    }
    pin (Y) {
      direction : "output";
      function : "!((A1|A2)&(B1|B2))";
    }
  }
