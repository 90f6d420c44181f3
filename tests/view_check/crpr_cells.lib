/* Cells for tests/view_check/crpr_vertex_slack.tcl: scalar delays in ps, not a process library */
library(crpr_cells) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit(1,ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;
  cell(flop) {
    ff(IQ,IQN) {
      clocked_on : "CK";
      next_state : "D";
    }
    pin(CK) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin(D) {
      direction : input;
      capacitance : 1;
      timing() {
        related_pin : "CK";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10");
        }
        fall_constraint(scalar) {
          values("10");
        }
      }
      timing() {
        related_pin : "CK";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10");
        }
        fall_constraint(scalar) {
          values("10");
        }
      }
    }
    pin(Q) {
      direction : output;
      function : "IQ";
      timing() {
        related_pin : "CK";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("30");
        }
        cell_fall(scalar) {
          values("30");
        }
        rise_transition(scalar) {
          values("10");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
    }
  }
  cell(delay200) {
    pin(A) {
      direction : input;
      capacitance : 1;
    }
    pin(Y) {
      direction : output;
      function : "A";
      timing() {
        related_pin : "A";
        cell_rise(scalar) {
          values("200");
        }
        cell_fall(scalar) {
          values("200");
        }
        rise_transition(scalar) {
          values("10");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
    }
  }
  cell(and2) {
    pin(A) {
      direction : input;
      capacitance : 1;
    }
    pin(B) {
      direction : input;
      capacitance : 1;
    }
    pin(Y) {
      direction : output;
      function : "A&B";
      timing() {
        related_pin : "A";
        cell_rise(scalar) {
          values("20");
        }
        cell_fall(scalar) {
          values("20");
        }
        rise_transition(scalar) {
          values("10");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
      timing() {
        related_pin : "B";
        cell_rise(scalar) {
          values("20");
        }
        cell_fall(scalar) {
          values("20");
        }
        rise_transition(scalar) {
          values("10");
        }
        fall_transition(scalar) {
          values("10");
        }
      }
    }
  }
}
