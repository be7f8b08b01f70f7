#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


class CannotCheck(Exception):
    pass


def model_files(platform):
    folder = os.path.join(platform, "verilog", "stdcell")
    files = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise CannotCheck(f"no {group} cell models in {folder}")
        files.append(found[0])
    return files


def tie_delayed_nets(text):
    """Drives each delayed_ copy of a pin from the pin itself.

    The kit's models read their inputs through nets that only the timing checks drive, so with
    the specify blocks off they would float. The latch and clock-gate cells have no check that
    names them at all.
    """
    def module(match):
        body = match[0]
        ports = set(re.findall(r"\w+", match[2]))
        tied = []
        for declaration in re.findall(r"wire\s+([^;]*delayed_[^;]*);", body):
            for name in re.findall(r"\bdelayed_(\w+)\b", declaration):
                if name in ports:
                    tied.append(f"\tassign delayed_{name} = {name};\n")
        return body.replace("endmodule", "".join(tied) + "endmodule", 1)

    return re.sub(r"module\s+(\w+)\s*\(([^)]*)\);.*?endmodule", module, text, flags=re.S)


def flavored(text, flavor):
    """The same models under the module names of another threshold flavor."""
    text = re.sub(r"`ifdef _udp_def_\w+.*?`endif", "", text, flags=re.S)
    return re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)


def write_models(platform, folder):
    os.makedirs(folder, exist_ok=True)
    written = []
    for path in model_files(platform):
        with open(path) as handle:
            text = tie_delayed_nets(handle.read())
        for flavor in FLAVORS:
            name = os.path.basename(path).replace("_RVT_", f"_{flavor}VT_")
            target = os.path.join(folder, name)
            with open(target, "w") as handle:
                handle.write(text if flavor == "R" else flavored(text, flavor))
            written.append(target)
    return written


def output_pins(paths):
    """Output pins of every module in the given Verilog files, by module."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            body = re.sub(r"#\s*\(.*?\)\s*\(", "(", body, count=1, flags=re.S)
            body = re.sub(r"\[[^\]]*\]", " ", body)
            pins = set()
            for statement in body.split(";"):
                direction = None
                for piece in re.split(r"[,()]", statement):
                    words = [word for word in re.findall(r"[A-Za-z_]\w*", piece) if word not in ("logic", "reg", "wire", "signed")]
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words.pop(0)
                    elif len(words) != 1:
                        direction = None
                    if direction == "output" and words:
                        pins.add(words[-1])
            outputs[name] = pins
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Cell models of every threshold flavor for simulation, with the timing nets tied.")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    try:
        for path in write_models(platform, arguments.folder):
            print(path)
    except (CannotCheck, OSError) as error:
        print(f"FAIL  cannot write the cell models: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
