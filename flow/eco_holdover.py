"""Frequency-loop holdover, the functional ECO of release 1.2, on the final database of release 1.1.

    openroad -python eco_holdover.py START.odb OUT.odb REPORT

The patch in eco/holdover.patch gates the loop's decision registers and its carrier clear with finger 0's
lock flop and sets ID[15:8] to 0x01. This script makes the same change in gates on the routed database:

- recorded and acting take their next state only if finger 0 is locked at the dump strobe:
  T = locked OR NOT dump (or2, from the strobe's complement beside the registers), and each register's next
  state is ANDed with T (2 x and2);
- carrier_corr is cleared while finger 0 is unlocked: the carrier word's load term is ANDed with locked
  (and2) and its hold term's complement ORed with NOT locked (nand2b), so that each bit's next state is
  release 1.1's ANDed with locked;
- bit 8 of the read data register takes 1 when the ID register is read: its next state is ORed with
  (access accepted AND NOT write AND ID selected) (nand3b, nand2b).

Seven logic gates, no flip-flop and no clock gate. Registers are found by name (synthesis names each flop
after its register); the nets between them are found by query on the netlist and each is checked by
evaluating its logic cone from the Liberty functions, so that a different netlist stops the script instead of
patching the wrong net. Each gate goes on filler sites beside its loads, preferring sites with no Metal1
or Via1 signal shape over its footprint; the fillers on those sites are removed and listed. No cell of the
start database is moved, resized or removed apart from those fillers.
"""

import itertools
import os
import re
import sys
import threading
from pathlib import Path

import odb
from openroad import Design, Tech

START, OUT, REPORT = sys.argv[1:4]
# the reach of a net follows long combinational paths
sys.setrecursionlimit(200000)
threading.stack_size(512 * 1024 * 1024)
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
PREFIX = "eco_holdover"


def main():
    global tech, design, block, db, micron
    tech = Tech()
    design = Design(tech)
    design.readDb(START)
    block = design.getBlock()
    db = block.getDataBase()
    micron = block.getDbUnitsPerMicron()
    lines = []


    def say(text):
        print(f"eco_holdover: {text}")
        lines.append(text)


    def fail(text):
        say(f"FAIL {text}")
        Path(REPORT).write_text("\n".join(lines) + "\n")
        sys.stdout.flush()
        os._exit(1)


    # Liberty functions of the kit's cells, output pin by output pin
    functions = {}
    liberty = (KIT / "lib/sg13g2_stdcell_typ_1p20V_25C.lib").read_text()
    for match in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)', liberty, re.S):
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', match.group(2), re.S):
            # flops and latches state their outputs by their internal state (IQ), and are not combinational
            if not re.search(r"\bIQN?\b", pin.group(2)):
                functions[(match.group(1), pin.group(1))] = pin.group(2)


    def evaluate(expression, values):
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
        text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
        return bool(eval(text, {}, {"v": values}))


    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None


    def sequential(inst):
        master = inst.getMaster()
        return master.isBlock() or not any((master.getName(), mterm.getName()) in functions
                                           for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT")


    def net_value(net, leaves, cache):
        """The value of net for an assignment of its leaves (nets of flop outputs, by name)."""
        name = net.getName()
        if name in leaves:
            return leaves[name]
        if name in cache:
            return cache[name]
        source = driver(net)
        if source is None or sequential(source.getInst()):
            raise KeyError(name)
        inst = source.getInst()
        values = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                values[iterm.getMTerm().getName()] = net_value(iterm.getNet(), leaves, cache)
        cache[name] = evaluate(functions[(inst.getMaster().getName(), source.getMTerm().getName())], values)
        return cache[name]


    def cone_leaves(net, found=None, depth=12):
        """Nets of sequential outputs (or undriven nets) in the combinational fan-in of net."""
        found = set() if found is None else found
        source = driver(net)
        if source is None or sequential(source.getInst()) or depth == 0:
            found.add(net.getName())
            return found
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                cone_leaves(iterm.getNet(), found, depth - 1)
        return found


    def cone_nets(net, found=None, depth=12):
        found = set() if found is None else found
        if net.getName() in found:
            return found
        found.add(net.getName())
        source = driver(net)
        if source is None or sequential(source.getInst()) or depth == 0:
            return found
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                cone_nets(iterm.getNet(), found, depth - 1)
        return found


    reach_cache = {}


    def reach(net):
        """Inputs of sequential cells and macros (INSTANCE/PIN) that net reaches through combinational cells."""
        name = net.getName()
        if name in reach_cache:
            return reach_cache[name]
        reach_cache[name] = frozenset()
        found = set()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if sequential(inst):
                found.add(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            else:
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        found |= reach(out.getNet())
        reach_cache[name] = frozenset(found)
        return reach_cache[name]


    def register(pattern):
        """The flops of a register, by the name that synthesis gives them (REGISTER$_DFF...)."""
        regex = re.compile("^" + pattern + r"\$_")
        found = [inst for inst in block.getInsts() if regex.match(inst.getName())]
        if not found:
            fail(f"no register {pattern}")
        return found


    def pin(inst, name):
        iterm = inst.findITerm(name)
        if iterm is None or iterm.getNet() is None:
            fail(f"{inst.getName()} has no connected pin {name}")
        return iterm


    def q_net(inst):
        return pin(inst, "Q").getNet()


    def d_net(inst):
        return pin(inst, "D").getNet()


    def escaped(name):
        """A register's name as the database holds it, as a pattern for register()."""
        return re.escape(name.replace("[", "\\[").replace("]", "\\]"))


    def one(candidates, what):
        if len(candidates) != 1:
            fail(f"{len(candidates)} nets found for {what}: {sorted(net.getName() for net in candidates)[:8]}")
        return candidates[0]


    # registers
    recorded = one(register(r"u_core\.u_fll\.recorded"), "recorded")
    acting = one(register(r"u_core\.u_fll\.acting"), "acting")
    carrier = register(r"u_core\.u_fll\.carrier_corr\\\[\d+\\\]")
    enable_flop = one(register(r"u_core\.u_regs\.ctrl_fll_enable"), "ctrl_fll_enable")
    lock_flop = one(register(escaped("u_core.g_finger[0].u_finger.u_dll.locked")), "finger 0's lock flop")
    term_dump = one(register(escaped("u_core.g_finger[0].u_finger.term_dump")), "finger 0's dump register")
    read_data = {int(re.search(r"\\\[(\d+)\\\]", inst.getName()).group(1)): inst
                 for inst in register(r"u_core\.u_regs\.reg_rdata\\\[\d+\\\]")}
    if len(carrier) != 32 or len(read_data) != 32:
        fail(f"{len(carrier)} carrier_corr and {len(read_data)} reg_rdata flops, 32 of each expected")
    say(f"start {START}: {block.getInsts().__len__()} instances")

    lock = q_net(lock_flop)
    enable = q_net(enable_flop)
    carrier_d = {f"{inst.getName()}/D" for inst in carrier}


    def inputs_of(net):
        source = driver(net)
        return [] if source is None else [iterm.getNet() for iterm in source.getInst().getITerms()
                                          if iterm.isInputSignal() and iterm.getNet() is not None]


    def through_inverter(net):
        """net itself and the net of an inverter or buffer that it drives or is driven from."""
        found = [net]
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and re.match(r"sg13g2_(inv|buf)_", master):
                out = iterm.getInst().findITerm("Y") or iterm.getInst().findITerm("X")
                found.append(out.getNet())
        source = driver(net)
        if source is not None and re.match(r"sg13g2_(inv|buf)_", source.getInst().getMaster().getName()):
            found += inputs_of(net)
        return found


    def forced(net, source, value):
        """The value of net's driver when source (or its inverted copy at an input) has value, if that alone
        decides it, else None."""
        driving = driver(net)
        values = {}
        for iterm in driving.getInst().getITerms():
            if not iterm.isInputSignal():
                continue
            connected = iterm.getNet()
            if connected == source:
                values[iterm.getMTerm().getName()] = value
            elif connected in through_inverter(source)[1:]:
                values[iterm.getMTerm().getName()] = not value
            else:
                values[iterm.getMTerm().getName()] = None
        free = [name for name, known in values.items() if known is None]
        if len(free) == len(values):
            return None
        outcomes = set()
        for bits in itertools.product([False, True], repeat=len(free)):
            trial = dict(values)
            trial.update(zip(free, bits))
            outcomes.add(evaluate(functions[(driving.getInst().getMaster().getName(), driving.getMTerm().getName())], trial))
        return outcomes.pop() if len(outcomes) == 1 else None


    # The dump strobe into the loop: the net in the fan-in of recorded's next state whose driver reads finger 0's
    # dump register, directly or through an inverter. It must be 1 exactly when the register is 1 and the
    # finger is not clearing (a second leaf), which its cone shows.
    dump_candidates = [net for net in (block.findNet(name) for name in cone_nets(d_net(recorded), depth=6))
                       if any(q_net(term_dump) in through_inverter(source) for source in inputs_of(net))
                       and driver(net) is not None and not re.match(r"sg13g2_(inv|buf)_", driver(net).getInst().getMaster().getName())]
    dump = one(dump_candidates, "the loop's dump strobe")
    if forced(dump, q_net(term_dump), False) is not False:
        fail(f"{dump.getName()} is not held at 0 while finger 0's dump register is 0")
    say(f"dump strobe of finger 0 into the loop: net {dump.getName()}, 0 while the dump register is 0")

    # Its complement, as buffered to the loop's decision logic: the inverter of the strobe and the buffers after
    # it. The gate takes the copy that feeds recorded's next-state gate, beside the register, since the strobe's
    # own net comes from finger 0 and a new load at its far end broke the antenna rule on the first ECO route.
    complements = []
    frontier = [out.getNet() for iterm in dump.getITerms() if iterm.isInputSignal()
                and re.match(r"sg13g2_inv_", iterm.getInst().getMaster().getName())
                for out in [iterm.getInst().findITerm("Y")]]
    while frontier:
        net = frontier.pop()
        complements.append(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"sg13g2_buf_", iterm.getInst().getMaster().getName()):
                frontier.append(iterm.getInst().findITerm("X").getNet())
    recorded_gate = driver(d_net(recorded)).getInst()
    dump_low = one([net for net in complements
                    if any(iterm.getInst() == recorded_gate for iterm in net.getITerms() if iterm.isInputSignal())],
                   "the complement of the dump strobe at recorded's next-state gate")
    say(f"complement of the dump strobe beside the loop's registers: net {dump_low.getName()}")

    # The loop enable term: the net in the fan-in of recorded's next state driven from ctrl_fll_enable through
    # an inverter, which reaches recorded, acting and every carrier_corr flop.
    enable_candidates = [net for net in (block.findNet(name) for name in cone_nets(d_net(recorded), depth=6))
                         if any(enable in through_inverter(source) for source in inputs_of(net))
                         and carrier_d <= reach(net) and f"{acting.getName()}/D" in reach(net)
                         and not re.match(r"sg13g2_(inv|buf)_", driver(net).getInst().getMaster().getName())]
    loop_enable = one(enable_candidates, "the loop enable term")
    say(f"loop enable term: net {loop_enable.getName()}")

    # The carrier clear: the nets driven from the loop enable term (directly or through an inverter) whose
    # reach is exactly the 32 carrier_corr next-state inputs. Each is forced to the value it takes with the
    # loop disabled whenever finger 0 is unlocked.
    carrier_cut = []
    for inst in {iterm.getInst().getName(): iterm.getInst() for source in through_inverter(loop_enable)
                 for iterm in source.getITerms() if iterm.isInputSignal()}.values():
        if sequential(inst):
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None and reach(out.getNet()) == carrier_d:
                carrier_cut.append(out.getNet())
    if len(carrier_cut) != 2:
        fail(f"{len(carrier_cut)} carrier clear nets, 2 expected (load and hold): {[net.getName() for net in carrier_cut]}")
    carrier_gates = []
    for net in carrier_cut:
        disabled = forced(net, loop_enable, False)
        if disabled is None:
            fail(f"{net.getName()} does not take one value with the loop disabled")
        carrier_gates.append((net, disabled))
        say(f"carrier clear: net {net.getName()} is {int(disabled)} with the loop disabled, "
            f"{len(net.getITerms()) - 1} loads")

    # Read data bit 8: access accepted (request, not active, not acknowledged), found by function in the
    # fan-in of the read data register, and the ID register's select, the net whose reach is exactly the read
    # data bits where release 1.1's ID reads 1.
    id_value = 0x5053_0018
    id_bits = {f"{read_data[bit].getName()}/D" for bit in range(32) if id_value >> bit & 1}
    names = {"request": "u_core.reg_req", "active": "u_core.u_regs.active", "acknowledge": "u_core.reg_ack",
             "write": "u_core.reg_write"}
    named = {}
    for key, name in names.items():
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        named[key] = net
    read_cone = set()
    for inst in read_data.values():
        cone_nets(d_net(inst), read_cone, depth=8)
    accept_candidates = []
    for name in sorted(read_cone):
        net = block.findNet(name)
        leaves = cone_leaves(net, depth=4)
        if leaves != {named[key].getName() for key in ("request", "active", "acknowledge")}:
            continue
        if all(net_value(net, {named["request"].getName(): r, named["active"].getName(): a, named["acknowledge"].getName(): k}, {})
               == (r and not a and not k) for r, a, k in itertools.product([False, True], repeat=3)):
            accept_candidates.append(net)
    accept = one([net for net in accept_candidates if not re.match(r"sg13g2_buf_", driver(net).getInst().getMaster().getName())],
                 "access accepted")
    say(f"access accepted: net {accept.getName()}")
    select = one([block.findNet(name) for name in sorted(read_cone) if reach(block.findNet(name)) == id_bits],
                 "the ID register's select")
    address = [block.findNet(f"u_core.reg_addr\\[{bit}\\]") for bit in range(16)]
    select_leaves = cone_leaves(select)
    if not select_leaves <= {net.getName() for net in address}:
        fail(f"the ID select depends on {sorted(select_leaves)}")
    select_leaves = sorted(select_leaves)
    for values in itertools.product([False, True], repeat=len(select_leaves)):
        leaves = dict(zip(select_leaves, values))
        if net_value(select, leaves, {}) != (not any(values)):
            fail(f"{select.getName()} is not 1 exactly at address 0")
    say(f"ID register select: net {select.getName()} (1 at address 0, leaves {len(select_leaves)} address bits)")

    # the new gates, each as (name, master, {pin: net or new net name}, output net name, loads to move there)
    new_nets = {}


    def new_net(name):
        net = odb.dbNet_create(block, name)
        new_nets[name] = net
        return net


    gates = []


    def gate(name, master, pins, output, loads, near=None):
        """near: the instances to stand beside, by default the loads' cells"""
        near = near or [iterm.getInst() for iterm in loads]
        gates.append((f"{PREFIX}_{name}", master, pins, output, loads, near))


    # the nets as they are before the change
    start_nets = [lock, dump_low, accept, select, named["write"], d_net(recorded), d_net(acting), d_net(read_data[8])]
    start_nets += [net for net, _ in carrier_gates]

    gate("act", "sg13g2_or2_1", {"A": lock, "B": dump_low}, f"{PREFIX}_act_net", [], near=[recorded, acting])
    for key, inst in (("recorded", recorded), ("acting", acting)):
        gate(key, "sg13g2_and2_1", {"A": d_net(inst), "B": f"{PREFIX}_act_net"}, f"{PREFIX}_{key}_net", [pin(inst, "D")])
    for index, (net, disabled) in enumerate(carrier_gates):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if disabled:
            gate(f"carrier_hold", "sg13g2_nand2b_1", {"A_N": net, "B": lock}, f"{PREFIX}_carrier_hold_net", loads)
        else:
            gate(f"carrier_load", "sg13g2_and2_1", {"A": net, "B": lock}, f"{PREFIX}_carrier_load_net", loads)
    gate("id_read", "sg13g2_nand3b_1", {"A_N": named["write"], "B": accept, "C": select}, f"{PREFIX}_id_read_net", [],
         near=[read_data[8]])
    gate("id_bit8", "sg13g2_nand2b_1", {"A_N": d_net(read_data[8]), "B": f"{PREFIX}_id_read_net"}, f"{PREFIX}_id_bit8_net",
         [pin(read_data[8], "D")])

    # Metal1 and Via1 signal shapes, for the choice of sites
    shapes = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    if via.getBottomLayer().getName() != "Metal1":
                        continue
                elif box.getTechLayer().getName() != "Metal1":
                    continue
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    BUCKET = 20 * micron
    buckets = {}
    for shape in shapes:
        for bx in range(shape[0] // BUCKET, shape[2] // BUCKET + 1):
            for by in range(shape[1] // BUCKET, shape[3] // BUCKET + 1):
                buckets.setdefault((bx, by), []).append(shape)
    say(f"{len(shapes)} Metal1 and Via1 signal shapes read")


    def covered(x0, y0, x1, y1):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                for shape in buckets.get((bx, by), []):
                    if shape[0] < x1 and shape[2] > x0 and shape[1] < y1 and shape[3] > y0:
                        return True
        return False


    # fillers by row, for the search of free sites
    rows = list(block.getRows())
    fillers = {}
    for inst in block.getInsts():
        if inst.getMaster().isFiller():
            box = inst.getBBox()
            fillers.setdefault(box.yMin(), []).append(inst)
    for row_fillers in fillers.values():
        row_fillers.sort(key=lambda inst: inst.getBBox().xMin())


    def sites_near(x, y, width, taken):
        """Spans of consecutive fillers in rows near (x, y) that hold width, as (cost, row, x, fillers)."""
        found = []
        for row in rows:
            box = row.getBBox()
            if abs(box.yMin() - y) > 40 * micron:
                continue
            site = row.getSite().getWidth()
            row_fillers = [inst for inst in fillers.get(box.yMin(), []) if inst.getName() not in taken
                           and abs(inst.getBBox().xMin() - x) < 40 * micron]
            # runs of abutting fillers
            run = []
            for inst in row_fillers + [None]:
                if inst is not None and run and inst.getBBox().xMin() == run[-1].getBBox().xMax():
                    run.append(inst)
                    continue
                if run:
                    start, end = run[0].getBBox().xMin(), run[-1].getBBox().xMax()
                    for left in range(start, end - width + 1, site):
                        if (left - box.xMin()) % site:
                            continue
                        right = left + width
                        under = [cell for cell in run if cell.getBBox().xMin() < right and cell.getBBox().xMax() > left]
                        blocked = covered(left, box.yMin(), right, box.yMax())
                        distance = abs(left + width // 2 - x) + abs(box.yMin() + box.dy() // 2 - y)
                        found.append(((blocked, distance), row, left, under))
                run = [inst] if inst is not None else []
        return sorted(found, key=lambda item: item[0])


    taken = set()
    report_gates = []
    removed_fillers = []
    for name, master_name, pins, output, loads, near in gates:
        master = db.findMaster(master_name)
        points = [((cell.getBBox().xMin() + cell.getBBox().xMax()) // 2, (cell.getBBox().yMin() + cell.getBBox().yMax()) // 2)
                  for cell in near]
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        choices = sites_near(x, y, master.getWidth(), taken)
        if not choices:
            fail(f"no filler sites within 40 um of {x / micron:.1f} {y / micron:.1f} for {name}")
        (blocked, distance), row, left, under = choices[0]
        gone = {cell.getName() for cell in under}
        fillers[row.getBBox().yMin()] = [cell for cell in fillers[row.getBBox().yMin()] if cell.getName() not in gone]
        for cell in under:
            taken.add(cell.getName())
            removed_fillers.append(f"{cell.getName()} {cell.getMaster().getName()} "
                                   f"{cell.getBBox().xMin() / micron:.2f} {cell.getBBox().yMin() / micron:.2f}")
            odb.dbInst_destroy(cell)
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(row.getOrient())
        inst.setLocation(left, row.getBBox().yMin())
        inst.setPlacementStatus("PLACED")
        for pin_name, net in pins.items():
            if isinstance(net, str):
                net = new_nets.get(net) or new_net(net)
            inst.findITerm(pin_name).connect(net)
        out_net = new_nets.get(output) or new_net(output)
        out_pin = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0]
        out_pin.connect(out_net)
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(out_net)
        report_gates.append(f"{name} {master_name} at {left / micron:.2f} {row.getBBox().yMin() / micron:.2f} "
                            f"({distance / micron:.1f} um from its loads' centre, "
                            f"{'over a Metal1/Via1 shape' if blocked else 'no Metal1/Via1 shape over it'}), "
                            f"output {out_net.getName()} to {len(loads) or 'a new gate'}"
                            f"{' loads' if loads else ''}")

    # supplies of the new cells
    for inst in block.getInsts():
        if inst.getName().startswith(PREFIX):
            for iterm in inst.getITerms():
                if iterm.getSigType() == "POWER":
                    iterm.connect(block.findNet("VDD"))
                elif iterm.getSigType() == "GROUND":
                    iterm.connect(block.findNet("VSS"))

    say(f"{len(report_gates)} gates added, no flip-flop, no clock gate:")
    lines.extend(f"  {text}" for text in report_gates)
    say(f"{len(removed_fillers)} fillers removed under them:")
    lines.extend(f"  {text}" for text in removed_fillers)
    changed = sorted({net.getName() for net in start_nets} | set(new_nets))
    say(f"{len(changed)} nets whose pins change: {' '.join(changed)}")
    odb.write_db(db, OUT)
    Path(REPORT).write_text("\n".join(lines) + "\n")
    Path(REPORT).with_suffix(".nets").write_text("\n".join(changed) + "\n")


worker = threading.Thread(target=main)
worker.start()
worker.join()
