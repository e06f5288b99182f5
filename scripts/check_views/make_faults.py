#!/usr/bin/env python3
"""Write damaged copies of the views, one fault each, for the view checks to reject."""
import argparse
import os
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--kind", required=True, choices=["lef_pin", "lef_obstruction", "liberty_clock", "liberty_hold",
                                                          "netlist", "gds", "sdc_unmatched", "sdc_unconstrained"])
    return parser.parse_args()


def replace_once(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"the damage found nothing to change: {pattern}")
    return changed


def pin_block(text, name):
    start = text.index(f'    pin("{name}") {{')
    end = text.index('\n    pin("', start + 1)
    return start, end


def main():
    args = arguments()
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    source = os.path.join(args.views, args.top)
    if args.kind == "lef_pin":
        # s_vol_tdata[0] one track up the west edge
        text = open(f"{source}.lef").read()
        def shift(match):
            x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
            return f"{match.group(1)}{x1:g} {y1 + 0.144:g} {x2:g} {y2 + 0.144:g} ;"
        text = replace_once(text, r"(PIN s_vol_tdata\[0\]\n(?:.*\n)*?\s+RECT\s+)([-0-9. ]+?)\s*;", shift)
        open(args.output, "w").write(text)
    elif args.kind == "lef_obstruction":
        # no obstruction on M3
        text = open(f"{source}.lef").read()
        text = replace_once(text, r"\n\s+LAYER M3 ;\n\s+RECT [-0-9. ]+;(?=\n\s+LAYER M4 ;)", "")
        open(args.output, "w").write(text)
    elif args.kind == "liberty_clock":
        # s_vol_tdata[5] related to the register clock
        text = open(f"{source}_ss.lib").read()
        start, end = pin_block(text, "s_vol_tdata[5]")
        block = text[start:end].replace('related_pin : "clk_core";', 'related_pin : "clk_reg";')
        open(args.output, "w").write(text[:start] + block + text[end:])
    elif args.kind == "liberty_hold":
        # hold of s_vol_tdata[0] 5 ps short, which the chip would read as margin it does not have
        text = open(f"{source}_ss.lib").read()
        start, end = pin_block(text, "s_vol_tdata[0]")
        block = text[start:end]
        hold_start = block.index("timing_type : hold_rising;")
        hold_end = block.index("timing() {", hold_start)
        lowered = re.sub(r"-?\d+\.?\d*(?=[,\"])", lambda match: f"{float(match.group(0)) - 5:g}", block[hold_start:hold_end])
        open(args.output, "w").write(text[:start] + block[:hold_start] + lowered + block[hold_end:] + text[end:])
    elif args.kind == "netlist":
        # m_res_valid tied high, so that it is asserted straight after reset
        text = open(f"{source}.v").read()
        text = replace_once(text, r"^(\s*)\w+ (\S+) \([^;]*\.Y\(m_res_valid\)\);", r"\1TIEHIx1_ASAP7_75t_R \2 (.H(m_res_valid));", re.M)
        open(args.output, "w").write(text)
    elif args.kind == "gds":
        # one logic cell deleted from the top cell
        import klayout.db as db
        layout = db.Layout()
        layout.read(f"{source}.gds")
        top = layout.cell(args.top)
        for instance in top.each_inst():
            if re.fullmatch(r"(NAND2|NOR2|INV)x\w+_ASAP7_75t_(R|L|SL)", layout.cell(instance.cell_index).name):
                print(f"deleted {layout.cell(instance.cell_index).name} at {instance.trans}")
                instance.delete()
                break
        else:
            sys.exit("the damage found no NAND2, NOR2 or inverter")
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        layout.write(args.output, options)
    elif args.kind == "sdc_unmatched":
        # an input delay on a port that the block does not have
        text = open(f"{source}_func.sdc").read()
        text = replace_once(text, r"(set_input_delay .*\[get_ports \{)s_vol_tvalid(\}\])", r"\1s_vol_tvaild\2")
        open(args.output, "w").write(text)
    elif args.kind == "sdc_unconstrained":
        # scan_out[0] without its output delays
        text = open(f"{source}_shift.sdc").read()
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if not (line.startswith("set_output_delay") and "[get_ports {scan_out[0]}]" in line)]
        if len(kept) == len(lines):
            sys.exit("the damage found no output delay of scan_out[0]")
        open(args.output, "w").write("".join(kept))
    print(f"{args.kind}: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
