#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sram_timing import Library, LibertyError  # noqa: E402

# Smallest output margin of release 1.2: cfg_rdata[22] of u_channel2 at 33.9%
# of 7.5 ns against 35% (so09 flat timing), and the clock-pin slew at slow
# that its register had there, from a buf_16 leaf.
OUTPUT_MARGIN = 0.082
PRESENT_SLEW = 0.036
KEPT = 0.20                    # share of the margin left for routed extraction, as on data nets
REGISTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
REGISTER_LOADS = (0.005, 0.010, 0.020, 0.050)

# Leaf and trunk sizing
BUFFERS = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16")
BUFFER_LOADS = (0.010, 0.020, 0.040, 0.060, 0.080)
BUFFER_INPUT_SLEW = 0.10
TYPICAL_TARGET = 0.120         # sizing target at typical, 20% under sign-off's 150 ps
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C"}


def library_path(root, corner):
    return os.path.join(root, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNERS[corner]}.lib")


def clock_to_output(library, register, slew, load):
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
    return library.worst(library.cell(register), "Q", "rising_edge", "CLK", ("cell_rise", "cell_fall"), max, **point)


def output_slew(library, buffer, load):
    point = {"input_net_transition": BUFFER_INPUT_SLEW, "total_output_net_capacitance": load}
    return library.worst(library.cell(buffer), "X", "combinational", "A", ("rise_transition", "fall_transition"),
                         max, **point)


# Clock slew at which the register's clock-to-output has grown by the allowed share
def slew_for_growth(library, register, load, growth):
    base = clock_to_output(library, register, PRESENT_SLEW, load)
    low, high = PRESENT_SLEW, 0.6
    if clock_to_output(library, register, high, load) - base < growth:
        raise LibertyError(f"{register} at {load * 1e3:.0f} fF never loses {growth:.3f} ns below {high} ns of slew")
    for _ in range(60):
        middle = (low + high) / 2
        if clock_to_output(library, register, middle, load) - base < growth:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"), help="defaults to $PDK_ROOT")
    args = parser.parse_args()
    if not args.pdk_root:
        print("FAIL no PDK_ROOT")
        return 1
    root = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
    try:
        libraries = {}
        for corner in CORNERS:
            path = library_path(root, corner)
            if not os.path.isfile(path):
                raise LibertyError(f"missing {path}")
            libraries[corner] = Library(path)

        # CLOCK-PATH SLEW BOUND AT SLOW
        growth = (1 - KEPT) * OUTPUT_MARGIN
        print(f"Output margin {OUTPUT_MARGIN:.3f} ns, {KEPT:.0%} kept: clock-to-output may grow by {growth:.4f} ns "
              f"from {PRESENT_SLEW:.3f} ns of clock slew")
        bounds = []
        for register in REGISTERS:
            for load in REGISTER_LOADS:
                slew = slew_for_growth(libraries["slow"], register, load, growth)
                base = clock_to_output(libraries["slow"], register, PRESENT_SLEW, load)
                bounds.append(slew)
                print(f"  {register:18s} {load * 1e3:3.0f} fF: clock-to-output {base:.3f} ns, "
                      f"grows by {growth:.4f} ns at {slew:.3f} ns of clock slew")
        bound = int(min(bounds) * 200) / 200
        print(f"Clock-path slew bound at slow: {bound:.3f} ns")

        # BUFFER SLEWS
        print(f"Buffer output slew (ns), {BUFFER_INPUT_SLEW:.2f} ns at the input, slow / typical:")
        print("  load (fF)        " + "".join(f"{load * 1e3:>14.0f}" for load in BUFFER_LOADS))
        ratios = []
        for buffer in BUFFERS:
            cells = []
            for load in BUFFER_LOADS:
                slow = output_slew(libraries["slow"], buffer, load)
                typical = output_slew(libraries["typ"], buffer, load)
                ratios.append(slow / typical)
                cells.append(f"{slow:.3f} / {typical:.3f}")
            print(f"  {buffer:16s} " + "".join(f"{cell:>14s}" for cell in cells))
        ratio = min(ratios)
        print(f"Slow over typical slew: {min(ratios):.2f} to {max(ratios):.2f}")
        print(f"Typical target {TYPICAL_TARGET:.3f} ns is at most {TYPICAL_TARGET * ratio:.3f} ns at slow")
    except LibertyError as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
