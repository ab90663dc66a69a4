#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KIT = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
FLAVOURS = ("R", "L", "SL")
REGISTERS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The kit models every cell once, under its RVT name. The LVT and SLVT cells share the function, so each file is
# repeated with the suffix changed. The UDPs sit behind include guards and are defined once. dff.v redefines the
# kit's own flops and stays out.
SOURCES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    REGISTERS,
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

# In a zero-delay netlist every buffer of the clock tree is a delta cycle, so a register late in the tree would
# sample its neighbour's new output. The kit's registers and latches therefore get 20 ps on their output.
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)

# Verilator updates the kit's register UDPs at once, so the delay above would be needed there too, and it makes the
# build many times slower. Its registers are these two-state models with nonblocking updates instead.
BEHAVIOURAL = (
    (r"SDFHx\d", "QN, D, SE, SI, CLK", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "QN, D, SE, SI, CLK", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQNx\d", "QN, D, CLK", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d", "QN, D, CLK", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "Q, D, CLK", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d", "Q, D, CLK", "always @(negedge CLK) Q <= D;"),
    (r"DHLx\d", "Q, D, CLK", "always @* if (CLK) Q = D;"),
    (r"DLLx\d", "Q, D, CLK", "always @* if (!CLK) Q = D;"),
    (r"ICGx\w+", "GCLK, ENA, SE, CLK", "reg open;\n  always @* if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;"),
)


def behavioural_registers():
    text = (KIT / REGISTERS).read_text()
    parts = []
    for name, ports in re.findall(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);", text, re.MULTILINE):
        for pattern, wanted, body in BEHAVIOURAL:
            if re.fullmatch(pattern, name):
                if ", ".join(port.strip() for port in ports.split(",")) != wanted:
                    raise ValueError(f"{name} has ports ({ports}), expected ({wanted})")
                output = wanted.split(",")[0]
                inputs = wanted.split(", ", 1)[1]
                kind = "wire" if name.startswith("ICG") else "reg"
                for flavour in FLAVOURS:
                    parts.append(f"module {name}_ASAP7_75t_{flavour} ({wanted});\n  output {kind} {output};\n"
                                 f"  input {inputs};\n  {body}\nendmodule\n\n")
    if not parts:
        raise ValueError(f"{KIT / REGISTERS}: no register found")
    return "".join(parts)


def write_models(path, registers="kit"):
    parts = []
    for name in SOURCES:
        source = KIT / name
        if name == REGISTERS and registers == "behavioural":
            parts.append(behavioural_registers())
            continue
        text = source.read_text()
        if "_ASAP7_75t_R" not in text:
            raise ValueError(f"{source} names no RVT cell")
        if name == REGISTERS:
            text, count = OUTPUT_BUFFER.subn(r"\1buf #(0.02) (\2, \3);", text)
            if count == 0:
                raise ValueError(f"{source}: no register output found to delay")
        for flavour in FLAVOURS:
            parts.append(f"// {name}, {flavour} names\n")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(parts))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--registers", choices=("kit", "behavioural"), default="kit")
    arguments = parser.parse_args()
    try:
        write_models(arguments.output, arguments.registers)
    except (OSError, ValueError) as error:
        print(f"cell_models: FAIL: {error}")
        return 1
    print(f"cell_models: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
