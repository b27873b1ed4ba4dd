# ==================================================================
# model.py    Top port paths as a netlist and SPEF
# ==================================================================

import argparse
import pathlib

# Wire resistance (kohm/um) and capacitance (fF/um) of the kit's setRC.tcl
LAYERS = {
    "M7": (1.25311e-02, 1.47030e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "signal": (3.23151e-02, 1.73323e-01),
    "clock": (5.13971e-02, 1.44549e-01),
}
SEGMENT_UM = 5.0
GATED_REGISTERS = 129
LEAVES = 7

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--crossing", type=float, default=114.0, help="M7 from pin to spine edge, um")
parser.add_argument("--spine", type=float, default=20.0, help="port buffer to register, um")
parser.add_argument("--lumped", action="store_true", help="M7 crossings as one capacitance, to read driver delays")
args = parser.parse_args()

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

flop = "SDFHx1_ASAP7_75t_L"
cells = [
    ("BUFx4_ASAP7_75t_L", "wt_buffer", {"A": "wt_tdata", "Y": "wt_tdata_in"}),
    (flop, "wt_data_reg", {"CLK": "clk", "D": "wt_tdata_in", "SE": "scan_en", "SI": "scan_en", "QN": "wt_data_q"}),
    ("BUFx4_ASAP7_75t_L", "act_buffer", {"A": "act_data", "Y": "act_data_in"}),
    (flop, "act_data_reg", {"CLK": "clk", "D": "act_data_in", "SE": "scan_en", "SI": "scan_en", "QN": "act_data_q"}),
    (flop, "reset_reg", {"CLK": "clk", "D": "scan_en", "SE": "scan_en", "SI": "scan_en", "QN": "reset_q"}),
    ("BUFx4_ASAP7_75t_L", "wt_valid_buffer", {"A": "wt_tvalid", "Y": "wt_tvalid_in"}),
    (flop, "wt_ready_reg", {"CLK": "clk", "D": "scan_en", "SE": "scan_en", "SI": "scan_en", "QN": "wt_ready_q"}),
    ("AND3x1_ASAP7_75t_L", "wt_valid_and", {"A": "wt_tvalid_in", "B": "wt_ready_q", "C": "reset_q", "Y": "wt_valid_d"}),
    (flop, "wt_valid_reg", {"CLK": "clk", "D": "wt_valid_d", "SE": "scan_en", "SI": "scan_en", "QN": "wt_valid_q"}),
    ("BUFx4_ASAP7_75t_L", "act_valid_buffer", {"A": "act_valid", "Y": "act_valid_in"}),
    (flop, "act_ready_reg", {"CLK": "clk", "D": "scan_en", "SE": "scan_en", "SI": "scan_en", "QN": "act_ready_q"}),
    ("AND3x1_ASAP7_75t_L", "act_valid_and", {"A": "act_valid_in", "B": "act_ready_q", "C": "reset_q", "Y": "act_valid_d"}),
    (flop, "act_valid_reg", {"CLK": "clk", "D": "act_valid_d", "SE": "scan_en", "SI": "scan_en", "QN": "act_valid_q"}),
    ("BUFx4_ASAP7_75t_L", "res_ready_buffer", {"A": "res_ready", "Y": "res_ready_in"}),
    (flop, "res_valid_reg", {"CLK": "clk", "D": "scan_en", "SE": "scan_en", "SI": "scan_en", "QN": "res_valid_q"}),
    ("OR2x2_ASAP7_75t_L", "res_load_or", {"A": "res_ready_in", "B": "res_valid_q", "Y": "res_load"}),
    ("ICGx5_ASAP7_75t_L", "result_gate", {"CLK": "clk", "ENA": "res_load", "SE": "scan_en", "GCLK": "result_clk"}),
    ("BUFx12f_ASAP7_75t_L", "result_trunk", {"A": "result_clk", "Y": "result_trunk_clk"}),
    (flop, "res_data_reg", {"CLK": "clk", "D": "scan_en", "SE": "scan_en", "SI": "scan_en", "QN": "res_data_qn"}),
    ("INVx2_ASAP7_75t_L", "res_data_inv", {"A": "res_data_qn", "Y": "res_data_q"}),
    ("BUFx4_ASAP7_75t_L", "res_buffer", {"A": "res_data_q", "Y": "res_data"}),
]
for leaf in range(LEAVES):
    cells.append(("BUFx8_ASAP7_75t_L", f"result_leaf{leaf}", {"A": "result_trunk_clk", "Y": f"result_leaf_clk{leaf}"}))
for index in range(GATED_REGISTERS):
    cells.append((flop, f"result_reg{index}", {"CLK": f"result_leaf_clk{index % LEAVES}", "D": "scan_en",
                                                "SE": "scan_en", "SI": "scan_en", "QN": f"result_q{index}"}))

inputs = ["clk", "scan_en", "wt_tdata", "wt_tvalid", "act_data", "act_valid", "res_ready"]
outputs = ["res_data"]
wires = sorted({net for _, _, pins in cells for net in pins.values()} - set(inputs) - set(outputs))
lines = [f"module port_paths ({', '.join(inputs + outputs)});"]
lines += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]
lines += [f"  wire {name};" for name in wires]
for master, name, pins in cells:
    connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
    lines.append(f"  {master} {name} ({connections});")
lines.append("endmodule")

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "port_paths.v").write_text("\n".join(lines) + "\n")

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Each net is a driver and branches of (length, layer, pins at the far end).
nets = {}
for port, load in [("wt_tdata", "wt_buffer:A"), ("act_data", "act_buffer:A"), ("wt_tvalid", "wt_valid_buffer:A"),
                   ("act_valid", "act_valid_buffer:A"), ("res_ready", "res_ready_buffer:A")]:
    nets[port] = (("P", port, "I"), [[(args.crossing, "M7", [load])]])
nets["res_data"] = (("I", "res_buffer:Y", "O"), [[(args.crossing, "M7", [("P", "res_data", "O")])]])
for net, driver, load in [("wt_tdata_in", "wt_buffer:Y", "wt_data_reg:D"),
                          ("act_data_in", "act_buffer:Y", "act_data_reg:D"),
                          ("wt_tvalid_in", "wt_valid_buffer:Y", "wt_valid_and:A"),
                          ("act_valid_in", "act_valid_buffer:Y", "act_valid_and:A"),
                          ("res_ready_in", "res_ready_buffer:Y", "res_load_or:A")]:
    nets[net] = (("I", driver, "O"), [[(args.spine, "signal", [load])]])
for net, driver, load in [("wt_valid_d", "wt_valid_and:Y", "wt_valid_reg:D"),
                          ("act_valid_d", "act_valid_and:Y", "act_valid_reg:D"),
                          ("res_load", "res_load_or:Y", "result_gate:ENA"),
                          ("res_data_q", "res_data_inv:Y", "res_buffer:A"),
                          ("result_clk", "result_gate:GCLK", "result_trunk:A")]:
    nets[net] = (("I", driver, "O"), [[(5.0, "signal", [load])]])

# Gated registers over 200 um of spine, trunk buffer in the middle
leaf_pins = [f"result_leaf{leaf}:A" for leaf in range(LEAVES)]
nets["result_trunk_clk"] = (("I", "result_trunk:Y", "O"), [
    [(30.0, "M6", [leaf_pins[3]]), (35.0, "M6", [leaf_pins[4]]), (35.0, "M6", [leaf_pins[5]])],
    [(15.0, "M6", [leaf_pins[2]]), (35.0, "M6", [leaf_pins[1]]), (35.0, "M6", [leaf_pins[0]])],
    [(65.0, "M6", [leaf_pins[6]])],
])
for leaf in range(LEAVES):
    sinks = [f"result_reg{index}:CLK" for index in range(leaf, GATED_REGISTERS, LEAVES)]
    step = 60.0 / len(sinks)
    nets[f"result_leaf_clk{leaf}"] = (("I", f"result_leaf{leaf}:Y", "O"), [[(step, "clock", [sink]) for sink in sinks]])


def spef_net(name, driver, branches):
    caps, resistors, connections = [], [], [driver]
    node = 0
    for branch in branches:
        previous = driver[1]
        for length, layer, pins in branch:
            resistance, capacitance = LAYERS[layer]
            steps = max(1, round(length / SEGMENT_UM))
            if args.lumped and layer == "M7":
                resistance, steps = 0.0, 1
            for _ in range(steps):
                node += 1
                here = f"{name}:{node}"
                resistors.append((previous, here, max(resistance * length / steps, 0.0001)))
                caps.append((here, capacitance * length / steps))
                previous = here
            for pin in pins:
                pin = pin if isinstance(pin, tuple) else ("I", pin, "I")
                connections.append(pin)
                resistors.append((previous, pin[1], 0.0001))
    text = [f"*D_NET {name} {sum(c for _, c in caps):.4f}", "*CONN"]
    text += [f"*{kind} {pin} {direction}" for kind, pin, direction in connections]
    text.append("*CAP")
    text += [f"{index} {node} {c:.5f}" for index, (node, c) in enumerate(caps, 1)]
    text.append("*RES")
    text += [f"{index} {a} {b} {r:.6f}" for index, (a, b, r) in enumerate(resistors, 1)]
    return text + ["*END", ""]


spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "port_paths"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "model.py"',
        '*VERSION "0"', '*DESIGN_FLOW "0"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
spef += [f"{name} I" for name in inputs if name not in ("clk", "scan_en")] + [f"{name} O" for name in outputs]
spef.append("")
for name, (driver, branches) in nets.items():
    spef += spef_net(name, driver, branches)
(out / "port_paths.spef").write_text("\n".join(spef))
