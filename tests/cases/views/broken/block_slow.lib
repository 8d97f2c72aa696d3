/* Slow view of a two-pin block for the corner-order check */
library (block_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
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
 values("105.00,108.50,112.00");
        }
        cell_fall(template_2) {
 values("108.00,111.60,115.20");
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
 values("370.00,380.10,408.90",\
 "391.80,402.10,430.90");
        }
        cell_fall(template_1) {
 values("377.40,387.70,417.08",\
 "399.64,410.14,439.52");
        }
      }
    }
    }
  }
}
