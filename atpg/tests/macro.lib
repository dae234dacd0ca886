/* Memory with a functional port and a BIST port, for the tests */
library (test_macros) {
  cell (test_ram) {
    memory () {
      type : ram;
      address_width : 1;
      word_width : 1;
    }
    pin (A_CLK) {
      direction : input;
      clock : true;
    }
    pin (A_DIN) {
      direction : input;
    }
    pin (A_DLY) {
      direction : input;
    }
    pin (A_BIST_EN) {
      direction : input;
    }
    pin (A_BIST_CLK) {
      direction : input;
    }
    pin (A_BIST_DIN) {
      direction : input;
    }
    pin (A_DOUT) {
      direction : output;
    }
  }
}
