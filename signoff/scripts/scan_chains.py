# Scan chains of a dce database, traced from scan_in to scan_out

import json
import re
import sys

import odb

CHAINS = 16


class ChainError(Exception):
    pass


def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master.getName()) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master.getName()) is not None


def shift_loads(net, inversions=0):
    """SI pins and scan_out ports reached from a net through buffers and inverters, with the inversions on the way."""
    found = [(bterm.getName(), inversions) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if is_buffer(master):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += shift_loads(output.getNet(), inversions + is_inverter(master))
        elif iterm.getMTerm().getName() == "SI":
            found.append((iterm, inversions))
    return found


def clock_port(net):
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return clock_port(inst.findITerm("CLK").getNet())
        if is_buffer(inst.getMaster()):
            return clock_port(inst.findITerm("A").getNet())
    return None


def trace(block, chain):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        raise ChainError(f"scan_in[{chain}] is not connected")
    net = port.getNet()
    end = f"scan_out[{chain}]"
    flops = []
    seen = set()
    while True:
        loads = shift_loads(net)
        shifts = [(load, inversions) for load, inversions in loads if not isinstance(load, str)]
        outputs = [(load, inversions) for load, inversions in loads if load == end]
        if outputs and not shifts and flops:
            return {"index": chain, "flops": flops, "tail_inversions": outputs[0][1]}
        if outputs and not shifts:
            raise ChainError(f"scan_in[{chain}] reaches {end} through no flop")
        if len(shifts) != 1 or outputs:
            raise ChainError(f"chain {chain} forks or breaks after {len(flops)} flops: "
                             f"{len(shifts)} SI loads, {len(outputs)} paths to {end}")
        iterm, inversions = shifts[0]
        inst = iterm.getInst()
        if inst.getName() in seen:
            raise ChainError(f"chain {chain} meets {inst.getName()} twice")
        seen.add(inst.getName())
        flops.append({"name": inst.getName(), "inversions": inversions,
                      "clock": clock_port(inst.findITerm("CLK").getNet())})
        net = inst.findITerm("QN").getNet()
        if net is None:
            raise ChainError(f"chain {chain} ends at {inst.getName()}, whose QN is open")


def main(odb_path, json_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    chains = [trace(block, chain) for chain in range(CHAINS)]

    # Chains 0 to 14 shift on core_clk and the last on cfg_clk, so that no chain mixes clocks.
    for chain in chains:
        expected = "cfg_clk" if chain["index"] == CHAINS - 1 else "core_clk"
        strangers = [flop["name"] for flop in chain["flops"] if flop["clock"] != expected]
        if strangers:
            raise ChainError(f"chain {chain['index']} holds {len(strangers)} flops not on {expected}, "
                             f"{strangers[0]} the first")

    on_chains = {flop["name"] for chain in chains for flop in chain["flops"]}
    missing = [inst.getName() for inst in block.getInsts()
               if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in on_chains]
    if missing:
        raise ChainError(f"{len(missing)} scan flops on no chain, {missing[0]} the first")

    with open(json_path, "w") as handle:
        json.dump({"database": odb_path, "chains": chains}, handle, indent=1)
    print(f"scan chains: lengths {[len(chain['flops']) for chain in chains]}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: openroad -exit -python scan_chains.py ODB JSON")
        sys.exit(2)
    try:
        main(sys.argv[1], sys.argv[2])
    except Exception as error:
        print(f"scan chains could not be traced: {error!r}")
        sys.exit(2)
    sys.exit(0)
