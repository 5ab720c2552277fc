"""The hand-off SDC check, on a made-up cell library and a four-port netlist."""
import importlib.util
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_handoff_sdc.py"
SPEC = importlib.util.spec_from_file_location("check_handoff_sdc", SCRIPT)
CHECK = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(CHECK)

LIBERTY = """\
library (small) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  cell (BUF) {
    area : 1;
    pin (A) { direction : input; capacitance : 1; }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("10"); }
        cell_fall (scalar) { values ("10"); }
        rise_transition (scalar) { values ("5"); }
        fall_transition (scalar) { values ("5"); }
      }
    }
  }
  cell (FLOP) {
    area : 2;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; capacitance : 1; clock : true; }
    pin (D) {
      direction : input;
      capacitance : 1;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("5"); }
        fall_constraint (scalar) { values ("5"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("2"); }
        fall_constraint (scalar) { values ("2"); }
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("20"); }
        cell_fall (scalar) { values ("20"); }
        rise_transition (scalar) { values ("5"); }
        fall_transition (scalar) { values ("5"); }
      }
    }
  }
}
"""

NETLIST = """\
module small (clk, data, hold, result);
  input clk, data, hold;
  output result;
  wire tree, stored;
  BUF u_tree (.A(clk), .Y(tree));
  FLOP u_flop (.CLK(tree), .D(data), .Q(stored));
  BUF u_out (.A(stored), .Y(result));
endmodule
"""

CLOCK = "create_clock -name clk -period 740.0000 [get_ports {clk}]\n"
REFERENCE = "-clock [get_clocks {clk}] -reference_pin [get_pins {u_flop/CLK}]"
DELAYS = (f"set_input_delay 0.0000 {REFERENCE} -min [get_ports {{data}}]\n"
          f"set_input_delay 300.0000 {REFERENCE} -max [get_ports {{data}}]\n"
          f"set_output_delay 0.0000 {REFERENCE} -min [get_ports {{result}}]\n"
          f"set_output_delay 330.0000 {REFERENCE} -max [get_ports {{result}}]\n")
HELD = "set_case_analysis 0 [get_ports {hold}]\n"
GOOD = CLOCK + "set_propagated_clock [get_clocks {clk}]\n" + DELAYS + HELD


def run(sdc_text, timer="sta"):
    with tempfile.TemporaryDirectory() as folder:
        root = Path(folder)
        (root / "small.lib").write_text(LIBERTY)
        (root / "small.v").write_text(NETLIST)
        (root / "small.sdc").write_text(sdc_text)
        result = subprocess.run([sys.executable, str(SCRIPT), "--top", "small", "--netlist", "small.v",
                                 "--liberty", "small.lib", "--sta", timer, "--sdc", "small.sdc"],
                                cwd=root, capture_output=True, text=True)
        return result.returncode, result.stdout


class PlainTest(unittest.TestCase):

    def problems(self, text):
        return CHECK.plain_problems(text)[0]

    def test_written_form(self):
        text = ("current_design small\n" + CLOCK + "set_max_delay -ignore_clock_latency\\\n"
                "    -from [get_ports {hold}] 740.0000\n# a comment ; with [brackets] and $dollar\n" + DELAYS)
        self.assertEqual(self.problems(text), [])

    def test_source(self):
        self.assertIn("line 1: source is not an SDC command", self.problems("source /opt/x/sdc.tcl\n" + GOOD))

    def test_procedure_and_variable(self):
        text = "proc reference {} { return {} }\nset outside [reference]\n" + \
               "set_input_delay {*}$outside -max 300 [get_ports data]\n"
        problems = " ".join(self.problems(text))
        for expected in ("proc is not", "set is not", "reads a variable", "expands a list"):
            self.assertIn(expected, problems)

    def test_computed_value(self):
        problems = " ".join(self.problems(f"set_input_delay [expr 300] {REFERENCE} -max [get_ports data]\n"))
        self.assertIn("expr is not an object query", problems)

    def test_delay_without_reference(self):
        problems = self.problems("set_input_delay 300 -clock clk -max [get_ports data]\n")
        self.assertEqual(problems, ["line 1: set_input_delay has no -reference_pin"])

    def test_delay_value_not_a_number(self):
        problems = self.problems(f"set_input_delay late {REFERENCE} -max [get_ports data]\n")
        self.assertEqual(problems, ["line 1: set_input_delay needs one numeric delay and one port list"])

    def test_unclosed_brace(self):
        self.assertTrue(self.problems("create_clock -name clk -period 740 [get_ports {clk]\n"))

    def test_empty(self):
        self.assertEqual(self.problems("# nothing\n"), ["no commands"])


class TimerTest(unittest.TestCase):

    def test_passes(self):
        code, output = run(GOOD)
        self.assertEqual(code, 0, output)
        self.assertIn("no delay but held constant or bounded by set_max_delay: hold", output)

    def test_bounded_port(self):
        text = CLOCK + DELAYS + "set_max_delay 740 -ignore_clock_latency -from [list [get_ports {hold}]]\n"
        self.assertEqual(run(text)[0], 0)

    def test_port_without_delay(self):
        code, output = run(CLOCK + DELAYS)
        self.assertEqual(code, 1)
        self.assertIn("hold: no delay for input max rise", output)

    def test_minimum_missing(self):
        code, output = run(GOOD.replace(f"set_output_delay 0.0000 {REFERENCE} -min [get_ports {{result}}]\n", ""))
        self.assertEqual(code, 1)
        self.assertIn("result: no delay for output min rise, output min fall", output)

    def test_one_edge_only(self):
        code, output = run(GOOD.replace("-max [get_ports {data}]", "-max -rise [get_ports {data}]"))
        self.assertEqual(code, 1)
        self.assertIn("data: no delay for input max fall", output)

    def test_reference_pin_missing_from_netlist(self):
        code, output = run(GOOD.replace("u_flop/CLK", "u_other/CLK"))
        self.assertEqual(code, 1)
        self.assertIn("timer: ", output)

    def test_unknown_port(self):
        code, output = run(GOOD + "set_load -pin_load 4.0000 [get_ports {missing}]\n")
        self.assertEqual(code, 1)
        self.assertIn("timer: ", output)

    def test_unknown_library(self):
        code, output = run(GOOD + "set_driving_cell -library other -lib_cell BUF -pin {Y} [get_ports {data}]\n")
        self.assertEqual(code, 1)
        self.assertIn("timer: ", output)

    def test_no_timer(self):
        code, output = run(GOOD, timer="/nonexistent/sta")
        self.assertEqual(code, 1)
        self.assertIn("the timer did not run", output)

    def test_not_plain(self):
        code, output = run("source /opt/x/sdc.tcl\n" + GOOD)
        self.assertEqual(code, 1)
        self.assertIn("not read by the timer", output)

    def test_missing_file(self):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, str(SCRIPT), "--top", "small", "--netlist", "small.v",
                                     "--liberty", "small.lib", "--sdc", "absent.sdc"],
                                    cwd=folder, capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
