"""The macro wall check passes a wire that ends inside a pin and fails on the block's metal that
comes nearer a supply bar or lies over the macro."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]

# A memory with the kit's wall: a pin from x = 0 to 0.024 um and a supply bar on the same track
# from 0.048 um, and a second pin with no bar beside it.
LEF = """VERSION 5.7 ;
MACRO wallram
  CLASS BLOCK ;
  SIZE 2.000 BY 1.000 ;
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.528 0.024 0.552 ;
    END
  END d[1]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.012 1.952 0.108 ;
    END
  END VSS
END wallram
"""

DEF = """VERSION 5.8 ;
DESIGN wall ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
    - u_ram wallram + FIXED ( 5000 2000 ) {orientation} ;
END COMPONENTS
END DESIGN
"""


def write_case(folder, wires, orientation="N"):
    """Writes the LEF, DEF and a GDS whose M4 holds the given boxes (um)."""
    folder = Path(folder)
    (folder / "wall.lef").write_text(LEF)
    (folder / "wall.def").write_text(DEF.format(orientation=orientation))
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("wall")
    layer = layout.layer(40, 0)
    for box in wires:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(folder / "wall.gds"))
    return folder


def check(folder, *options):
    folder = Path(folder)
    command = [sys.executable, str(ROOT / "scripts" / "check_macro_walls.py"), "--gds", str(folder / "wall.gds"),
               "--def", str(folder / "wall.def"), "--lef", str(folder / "wall.lef"), "--macro", "wallram", *options]
    return subprocess.run(command, capture_output=True, text=True)


# The wire into d[0] runs west to east on its track and ends on the pin's east edge.
INTO_PIN = (4.0, 2.048, 5.024, 2.072)


class MacroWallTest(unittest.TestCase):

    def test_wire_ending_inside_the_pin_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = check(write_case(folder, [INTO_PIN, (4.0, 2.528, 5.024, 2.552)]))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("MACRO WALLS CLEAN", result.stdout)
        self.assertIn("1 pin and bar pairs", result.stdout)

    def test_wire_running_past_the_pin_toward_the_bar_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = check(write_case(folder, [(4.0, 2.048, 5.036, 2.072)]))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("beside a bar end", result.stdout)

    def test_wire_ending_short_of_the_bar_off_any_pin_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = check(write_case(folder, [INTO_PIN, (4.0, 2.084, 5.012, 2.100)]))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("beside a bar end", result.stdout)

    def test_metal_over_the_macro_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = check(write_case(folder, [INTO_PIN, (5.5, 2.300, 6.0, 2.324)]))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("over the macro", result.stdout)

    def test_mirrored_macro_is_read_in_place(self):
        # FN turns the pins to the east edge, from x = 6.976 to 7.0 um
        with tempfile.TemporaryDirectory() as folder:
            clean = check(write_case(folder, [(6.976, 2.048, 8.0, 2.072)], orientation="FN"))
            wrong = check(write_case(folder, [INTO_PIN], orientation="FN"))
        self.assertEqual(clean.returncode, 0, clean.stdout)
        self.assertEqual(wrong.returncode, 1, wrong.stdout)

    def test_missing_macro_cannot_be_checked(self):
        with tempfile.TemporaryDirectory() as folder:
            result = check(write_case(folder, [INTO_PIN]), "--macro", "otherram")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("NOT CHECKED", result.stdout)


if __name__ == "__main__":
    unittest.main()
