"""Case for the hand-off's timing model shifter (flow/scripts/shift_model.py).

Writes a two-pin Liberty model whose clock pin has min and max clock tree arcs
and one setup arc, then runs the shifter three times:
- the tree arcs set to measured figures ("=ps") and the setup arc shifted: must pass;
- the tree arcs shifted so that max_tree falls below min_tree, as
  write_timing_model's max arc did for a clock pin with a quad's own tree
  behind it: must fail and name the pin;
- a line without a figure: must fail.
Exits non-zero if any run does otherwise.
"""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SHIFTER = os.path.join(ROOT, "flow", "scripts", "shift_model.py")

LIBRARY = """library (case) {
  cell ("case") {
    area : 1.000;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("300.00000");
        }
        cell_fall(scalar) {
          values("310.00000");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("380.00000");
        }
        cell_fall(scalar) {
          values("160.00000");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("22.00000");
        }
      }
    }
  }
}
"""

GOOD = """clk min_tree rise =305.00000
clk min_tree fall =315.00000
clk max_tree rise =390.00000
clk max_tree fall =400.00000
d setup rise 5.00000
d setup fall 5.00000
"""

BAD = """clk min_tree rise -5.00000
clk min_tree fall -5.00000
clk max_tree rise 10.00000
clk max_tree fall 10.00000
d setup rise 5.00000
d setup fall 5.00000
"""

UNREAD = GOOD.replace("clk max_tree fall =400.00000", "clk max_tree fall =")


def run(folder, name, shifts):
    library = os.path.join(folder, "case.lib")
    with open(library, "w") as target:
        target.write(LIBRARY)
    shift_file = os.path.join(folder, name + ".txt")
    with open(shift_file, "w") as target:
        target.write(shifts)
    out = os.path.join(folder, name + ".lib")
    result = subprocess.run([sys.executable, SHIFTER, library, shift_file, out],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


failures = 0
with tempfile.TemporaryDirectory() as folder:
    code, text, out = run(folder, "good", GOOD)
    written = open(out).read() if code == 0 else ""
    if code != 0 or 'values("400.00000")' not in written or 'values("25.00000")' not in written:
        print(f"model_tree: the good case did not pass as expected (exit {code}):\n{text}")
        failures += 1
    else:
        print("model_tree: good case passes, tree arcs set, setup arc shifted")
    for name, shifts, message in (("bad", BAD, "clk max_tree fall 170.00 ps is below its min_tree 305.00 ps"),
                                  ("unread", UNREAD, "bad figure")):
        code, text, _ = run(folder, name, shifts)
        if code == 0 or message not in text:
            print(f"model_tree: the {name} case was not refused as expected (exit {code}):\n{text}")
            failures += 1
        else:
            print(f"model_tree: {name} case refused: " + text.strip().splitlines()[-1])
sys.exit(1 if failures else 0)
