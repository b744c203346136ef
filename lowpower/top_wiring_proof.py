# LOW-POWER TOP AGAINST RELEASE 1.2'S TOP, WITH EVERY SUBMODULE CUT AT ITS PINS
# Run by the open synthesis suite's Python (yosys -y), with the inputs in the environment:
#   PROOF_OLD_DESIGN, PROOF_NEW_DESIGN  design.json of release 1.2's and of the patched sources
#   PROOF_WORK                          folder for the stubs
#   PROOF_LANES                         the top's LANES
# Each top is read with its submodules as black boxes, scan_en held at 0 (mode func). A clock
# gate of the top becomes the enable of the flip-flops that it clocks. Each submodule instance
# is then cut: its outputs become inputs of the top, shared by name between the two designs,
# and its inputs become outputs, which the proof compares. Both tops must instantiate the same
# submodules under the same names and parameters. A submodule input that only the patched top
# has must be scan_en, and is compared with 0, since release 1.2's module works as at scan_en = 0.
# The proof is the register-correspondence induction of equiv_make and equiv_induct; equiv_status
# -assert stops the run unless every compared signal is proved. With the module proofs of
# tools/lp_gate_equiv.sh, which take scan_en at 0 too, this makes the patched design equal to
# release 1.2's in mode func, from corresponding states, with the memories at their pins.
import functools
import json
import os

from pyosys import libyosys as ys


# Lines go out at once, since a failed proof ends the run before a buffer would be written
print = functools.partial(print, flush=True)


def ID(name):
    return ys.IdString(name)


WORK = os.environ["PROOF_WORK"]
LANES = int(os.environ["PROOF_LANES"])
os.makedirs(WORK, exist_ok=True)

# STUBS
# The clock gate wrapper as a black box; the kit's memories as black boxes with the pins that
# the wrappers (rtl/mem_sram*.sv) connect, since a wrapper that is cut still has to be read; and
# the function of the kit's two-input multiplexer, which the reset synchronizer instantiates.
MEMORIES = (("RM_IHPSG13_1P_1024x64_c2_bm_bist", 10, 64), ("RM_IHPSG13_1P_512x64_c2_bm_bist", 9, 64),
            ("RM_IHPSG13_1P_256x32_c2_bm_bist", 8, 32))
stubs = ["(* blackbox *)\nmodule cg_gate (input logic clk, input logic enable, input logic scan_en,"
         " output logic clk_gated);\nendmodule\n"]
for name, address, width in MEMORIES:
    pins = [f"input logic {p}" for p in ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_DLY", "A_BIST_CLK", "A_BIST_EN",
                                         "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")]
    pins += [f"input logic [{address - 1}:0] {p}" for p in ("A_ADDR", "A_BIST_ADDR")]
    pins += [f"input logic [{width - 1}:0] {p}" for p in ("A_DIN", "A_BM", "A_BIST_DIN", "A_BIST_BM")]
    pins += [f"output logic [{width - 1}:0] A_DOUT"]
    stubs.append(f"(* blackbox *)\nmodule {name} (\n  " + ",\n  ".join(pins) + "\n);\nendmodule\n")
stubs.append("module sg13g2_mux2_1 (input logic A0, input logic A1, input logic S, output logic X);\n"
             "  assign X = S ? A1 : A0;\nendmodule\n")
STUB = os.path.join(WORK, "stubs.sv")
with open(STUB, "w") as handle:
    handle.write("// Written by lowpower/top_wiring_proof.py for the proof of the top's wiring\n")
    handle.write("\n".join(stubs))


def fail(message):
    raise SystemExit(f"FAIL lp-top-wiring: {message}")


def load_top(design, name, json_path):
    spec = json.load(open(json_path))
    files = [f for f in spec["files"] if os.path.basename(f) != "cg_gate.sv"]
    for f in files:
        if not os.path.isfile(f):
            fail(f"{f} of {json_path} is missing")
    top = spec["top"]
    boxes = [os.path.basename(f)[:-3] for f in files if os.path.basename(f)[:-3] != top]
    boxed = " ".join(f"--blackboxed-module {b}" for b in boxes)
    ys.run_pass(f"read_slang {' '.join(files)} {STUB} --ignore-assertions {boxed} -G LANES={LANES} --top {top}",
                design)
    ys.run_pass(f"proc {top}; opt_clean {top}", design)
    ys.run_pass(f"rename {top} {name}", design)
    return design.module(ID("\\" + name))


def tie_low(module, name):
    wire = module.wire(ID("\\" + name))
    if wire is None or not wire.port_input:
        fail(f"{name} is no input of {module.name.str()}")
    wire.port_input = False
    module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, 1)))
    module.fixup_ports()


def bit_key(sig):
    if sig.size() != 1:
        fail("a clock of more than one bit")
    bit = sig.as_bit()
    return ("const", str(bit.data)) if bit.wire is None else (bit.wire.name.str(), bit.offset)


def gates_to_enables(module):
    gates = {}
    for cell in list(module.selected_cells()):
        if cell.type.str() == "\\cg_gate":
            gates[bit_key(cell.getPort(ID("\\clk_gated")))] = (cell, cell.getPort(ID("\\clk")),
                                                                 cell.getPort(ID("\\enable")))
    moved = 0
    for cell in list(module.selected_cells()):
        if not cell.hasPort(ID("\\CLK")) or bit_key(cell.getPort(ID("\\CLK"))) not in gates:
            continue
        kind = cell.type.str()
        if kind not in ("$dff", "$adff", "$aldff"):
            fail(f"{cell.name.str()} of type {kind} on a gated clock")
        _, root, enable = gates[bit_key(cell.getPort(ID("\\CLK")))]
        cell.type = ID(kind.replace("ff", "ffe"))
        cell.setPort(ID("\\EN"), enable)
        cell.setParam(ID("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ID("\\CLK"), root)
        moved += 1
    for cell, _, _ in gates.values():
        module.remove(cell)
    return len(gates), moved


def cut_instances(module):
    cut = []
    for cell in list(module.selected_cells()):
        kind = cell.type.str()
        if kind.startswith("$"):
            continue
        instance = cell.name.str()[1:]
        for port, sig in list(cell.connections_.items()):
            pin = port.str()[1:]
            if cell.output(port):
                wire = module.addWire(ID(f"\\cut_out.{instance}.{pin}"), sig.size())
                wire.port_input = True
                module.connect(sig, ys.SigSpec(wire))
            else:
                wire = module.addWire(ID(f"\\cut_in.{instance}.{pin}"), sig.size())
                wire.port_output = True
                module.connect(ys.SigSpec(wire), sig)
        params = {k.str()[1:]: v.as_int() for k, v in cell.parameters.items() if k.str()[1:].isupper()}
        cut.append((instance, kind[1:], tuple(sorted(params.items()))))
        module.remove(cell)
    module.fixup_ports()
    return sorted(cut)


design = ys.Design()
cuts = {}
for name, variable in (("gold", "PROOF_OLD_DESIGN"), ("gate", "PROOF_NEW_DESIGN")):
    module = load_top(design, name, os.environ[variable])
    tie_low(module, "scan_en")
    gates, moved = gates_to_enables(module)
    cuts[name] = cut_instances(module)
    print(f"top-wiring: {name}: {gates} clock gates in the top, {moved} flip-flop cells on them, "
          f"{len(cuts[name])} submodule instances cut")
    for other in list(design.modules_.values()):
        if other.name.str() not in ("\\gold", "\\gate"):
            ys.run_pass(f"delete {other.name.str()[1:]}", design)
if cuts["gold"] != cuts["gate"]:
    fail("the two tops do not instantiate the same submodules with the same parameters")


def ports(module):
    return {w.name.str(): w for w in module.wires_.values() if w.port_input or w.port_output}


gold, gate = design.module(ID("\\gold")), design.module(ID("\\gate"))
for here, there in ((gold, gate), (gate, gold)):
    mine = ports(here)
    for name, wire in ports(there).items():
        if name in mine:
            if mine[name].width != wire.width or mine[name].port_input != wire.port_input:
                fail(f"port {name} differs in width or direction")
            continue
        if not (wire.port_output and name.startswith("\\cut_in.") and name.endswith(".scan_en")):
            fail(f"{name} is a port of one top only")
        extra = here.addWire(ID(name), wire.width)
        extra.port_output = True
        here.connect(ys.SigSpec(extra), ys.SigSpec(ys.Const(0, wire.width)))
        print(f"top-wiring: {name[1:]} of {there.name.str()[1:]} compared with 0")
    here.fixup_ports()

ys.run_pass("opt_clean; async2sync; opt_clean; check -assert", design)
ys.run_pass("equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct -seq 2", design)
ys.run_pass("equiv_status -assert", design)
print(f"top-wiring: PASS at {LANES} lanes, every output and every submodule pin proved equal")
