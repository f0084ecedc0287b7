/* A small Liberty view in the form that write_timing_model writes, for the
   test of flow/scripts/view_edges.py (make ci-views-edges): one clock, one
   scalar data input, one bus of two data inputs and one output. */
library (edges_test) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("edges_test") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 9.5;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.8;
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.0000;
    pin("data[1]") {
      direction : input;
      capacitance : 1.2;
    }
    pin("data[0]") {
      direction : input;
      capacitance : 1.1;
    }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
