"""The partition feed check passes a top that places a via at every crossing of its straps with
a partition's supply pins, and fails where one is missing or no strap crosses them."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# A partition 10 x 4 um with one VDD and one VSS strap on M6
LEF = """VERSION 5.7 ;
MACRO part
  CLASS BLOCK ;
  SIZE 10.000 BY 4.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.5 1.0 9.5 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 3.0 9.5 3.288 ;
    END
  END VSS
END part
"""

# The partition at (20, 10) um in FS: its VDD strap lies at y 12.712 to 13.0 um, VSS at 10.712 to 11.0
DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 1 ;
    - u_part part + FIXED ( 20000 10000 ) {orientation} ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 22000 0 ) ( 22000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 26000 0 ) ( 26000 20000 )
{vdd_vias} ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 24000 0 ) ( 24000 20000 )
      NEW M6 288 + SHAPE STRIPE ( 24000 10856 ) via6_7_544_288_3_2_340_80 ;
END SPECIALNETS
END DESIGN
"""

BOTH = ("      NEW M6 288 + SHAPE STRIPE ( 22000 12856 ) via6_7_544_288_3_2_340_80\n"
        "      NEW M6 288 + SHAPE STRIPE ( 26000 12856 ) via6_7_544_288_3_2_340_80")
ONE = "      NEW M6 288 + SHAPE STRIPE ( 22000 12856 ) via6_7_544_288_3_2_340_80"


def check(folder, vdd_vias, orientation="FS"):
    folder = Path(folder)
    (folder / "part.lef").write_text(LEF)
    (folder / "top.def").write_text(DEF.format(orientation=orientation, vdd_vias=vdd_vias))
    command = [sys.executable, str(ROOT / "scripts" / "check_partition_feed.py"), "--def", str(folder / "top.def"),
               "--lef", str(folder / "part.lef"), "--macro", "part"]
    return subprocess.run(command, capture_output=True, text=True)


class PartitionFeedTest(unittest.TestCase):

    def test_every_crossing_with_a_via_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = check(folder, BOTH)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PARTITION FEED CLEAN", result.stdout)
        self.assertRegex(result.stdout, r"u_part\s+VDD\s+2\s+2")

    def test_missing_via_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = check(folder, ONE)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no via: u_part VDD at (26.000", result.stdout)

    def test_pins_read_in_the_wrong_place_fail(self):
        # Unmirrored, the VDD strap lies at y 11.0 to 11.288 um, where no via stands
        with tempfile.TemporaryDirectory() as folder:
            result = check(folder, BOTH, orientation="N")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_missing_partition_cannot_be_checked(self):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "part.lef").write_text(LEF.replace("part", "other"))
            (folder / "top.def").write_text(DEF.format(orientation="FS", vdd_vias=BOTH))
            result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_partition_feed.py"), "--def",
                                     str(folder / "top.def"), "--lef", str(folder / "part.lef"), "--macro", "part"],
                                    capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()
