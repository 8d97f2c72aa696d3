/* Typical view of a two-pin block for the corner-order check */
library (block_typical) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.70;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.2,2.9,11.5");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,20,40");
  }
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("78.75,81.37,84.00");
        }
        cell_fall(template_2) {
 values("81.00,83.70,86.40");
        }
      }
    }
    bus("q") {
      bus_type : q;
      direction : output;
    pin("q[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("277.50,285.08,306.67",\
 "293.85,301.58,323.17");
        }
        cell_fall(template_1) {
 values("283.05,290.78,312.81",\
 "299.73,307.61,329.64");
        }
      }
    }
    }
  }
}
