#!/usr/bin/env python3
# ============================================================================
# generate.py  Write the engine microcode ROM module
# ============================================================================

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import assembler
import program

LANE_OPTIONS = (1, 2, 4)
COMMAND = "python3 microcode/generate.py"
SOURCE = "microcode/program.py"


def images():
    return {lanes: assembler.assemble(program.build(lanes)) for lanes in LANE_OPTIONS}


def rom_text():
    return assembler.rom_module(images(), COMMAND, SOURCE)


def main():
    parser = argparse.ArgumentParser(description="Write rtl/pde_microcode_rom.sv from the program source.")
    parser.add_argument("--output", default=os.path.join(HERE, os.pardir, "rtl", "pde_microcode_rom.sv"))
    parser.add_argument("--check", action="store_true", help="fail if the output file differs")
    parser.add_argument("--listing", action="store_true", help="print a listing of each image")
    arguments = parser.parse_args()

    text = rom_text()
    if arguments.listing:
        for lanes, image in images().items():
            print("LANES = %d: %d words, %d registers at the peak" % (lanes, len(image.words), image.peak))
            for address, (value, note) in enumerate(zip(image.words, image.notes)):
                print("  %4d  %040x  %s" % (address, value, note))
    if arguments.check:
        with open(arguments.output) as handle:
            if handle.read() != text:
                sys.exit("%s is out of date; run %s" % (arguments.output, COMMAND))
        return
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
