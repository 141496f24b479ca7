#!/usr/bin/env python3
"""Seal ring and fill for the finished Zamora-TM GDS, in place.

The kit's own scripts draw the seal ring and the metal fill. Its Activ and
GatPoly fill had not finished after half an hour on a die this size, so those
two layers, and Metal1, which the kit's fill leaves under its density limit,
get a tiled fill here that treats every instance outline as a keep-out.
Metal5 gets bars where the kit's squares miss the gaps of the macro grid.
"""
import os
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"


def klayout(script, *settings, inputs=()):
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script)]
    for setting in settings:
        command += ["-rd", setting]
    subprocess.run(command + list(inputs), check=True, env=env)


def main():
    gds = Path(sys.argv[1]).resolve()
    die = (float(sys.argv[2]), float(sys.argv[3]))
    with tempfile.TemporaryDirectory(dir=gds.parent) as work:
        sealed = Path(work) / "sealed.gds"
        filled = Path(work) / "filled.gds"
        # The seal ring cell takes its length along x as "height".
        klayout(KIT / "tech/scripts/sealring.py", f"width={die[1]}", f"height={die[0]}",
                f"input={gds}", f"output={sealed}")
        klayout(KIT / "tech/scripts/filler.py", f"output_file={filled}", "no_activ",
                inputs=[str(sealed)])
        klayout(Path(__file__).with_name("fill_tiles.py"), f"input={filled}", f"output={gds}")


if __name__ == "__main__":
    main()
