"""Case for the hand-off's output arc check (flow/scripts/check_model.py).

Writes a model with one output whose clock-to-output arc is a load table,
and the arrivals measured for it (early 150 and 160 ps, late 240 and 250 ps
at 4 fF), then runs the check:
- the arc set to the early arrival, as a hold view: must pass;
- the arc set to the late arrival, as a setup view: must pass;
- the late arc as a hold view, as the SS model did when its outputs took the
  late arrival with the aging term: must fail and name the port;
- the early arc as a setup view: must fail;
- a port with an arrival and no arc, and a line without a figure: must fail.
Exits non-zero if any run does otherwise.
"""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "flow", "scripts", "check_model.py")

LIBRARY = """library (case) {
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("2.00000, 8.00000");
  }
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("2.00000, 8.00000");
          values("RISE_LOW, RISE_HIGH");
        }
        cell_fall(template_1) {
          index_1("2.00000, 8.00000");
          values("FALL_LOW, FALL_HIGH");
        }
      }
    }
  }
}
"""


def library(rise, fall):
    """Arcs that pass through (4 fF, rise) and (4 fF, fall) with a slope of 2 ps/fF"""
    text = LIBRARY
    for name, value in (("RISE_LOW", rise - 4), ("RISE_HIGH", rise + 8), ("FALL_LOW", fall - 4), ("FALL_HIGH", fall + 8)):
        text = text.replace(name, f"{value:.5f}")
    return text


EARLY = "out 4.00000 150.00000 160.00000\n"
LATE = "out 4.00000 240.00000 250.00000\n"
CASES = (
    ("early_hold", library(150, 160), EARLY, "hold", None),
    ("late_setup", library(240, 250), LATE, "setup", None),
    ("late_hold", library(240, 250), EARLY, "hold", "out rise: arc 240.0 ps at 4.00 fF, early arrival 150.0 ps"),
    ("early_setup", library(150, 160), LATE, "setup", "does not serve setup"),
    ("no_arc", library(150, 160), EARLY + "other 4.00000 150.00000 160.00000\n", "hold", "have no clock-to-output arc"),
    ("unread", library(150, 160), "out 4.00000 150.00000\n", "hold", "bad line"),
)

failures = 0
with tempfile.TemporaryDirectory() as folder:
    for name, text, outputs, serves, message in CASES:
        model = os.path.join(folder, name + ".lib")
        figures = os.path.join(folder, name + ".txt")
        with open(model, "w") as target:
            target.write(text)
        with open(figures, "w") as target:
            target.write(outputs)
        result = subprocess.run([sys.executable, CHECK, model, figures, "--serves", serves],
                                capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip()
        if message is None:
            if result.returncode != 0:
                print(f"model_outputs: {name} did not pass as expected (exit {result.returncode}):\n{output}")
                failures += 1
            else:
                print(f"model_outputs: {name} passes: {output.splitlines()[-1]}")
        elif result.returncode == 0 or message not in output:
            print(f"model_outputs: {name} was not refused as expected (exit {result.returncode}):\n{output}")
            failures += 1
        else:
            print(f"model_outputs: {name} refused: {output.splitlines()[-1]}")
sys.exit(1 if failures else 0)
