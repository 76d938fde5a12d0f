# Specification targets of a dce database that the sign-off does not judge

import argparse
import json
import os
import re
import subprocess
import sys

# "About 50%" is taken as a figure that rounds to 50% at one significant digit. A level with
# another target gives its own band.
UTILIZATION_BAND = (45.0, 55.0)
SLVT_SHARE_PCT = 25.0
CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x128"]
THREADS = 4
MEASURE_TIMEOUT = 900


class TargetError(Exception):
    pass


def is_physical(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL")


def utilization(block):
    """Cells, taps and macros over the core, without fill and decaps."""
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    core = block.getCoreArea()
    return 100.0 * area / (core.dx() * core.dy())


def slvt_share(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]
    slvt = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    return slvt, len(cells)


def functional_sdc(config_path):
    """SDC_FILE of the flow's settings, with the repository root put in for DCE_ROOT."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(config_path)))
    match = re.search(r"(?m)^export SDC_FILE\s*[:?]?=\s*(\S+)", open(config_path).read())
    if match is None:
        raise TargetError(f"{config_path} sets no SDC_FILE")
    return match.group(1).replace("$(DCE_ROOT)", root)


def clock_slew_limits(sdc_path):
    """Values of the set_max_transition commands with -clock_path, in the SDC's time unit."""
    text = re.sub(r"\\\n", " ", open(sdc_path).read())
    limits = []
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
        if not values:
            raise TargetError(f"cannot read the limit in '{line.strip()}'")
        limits.append(float(values[0]))
    return limits


def liberty_files(process):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    files = []
    for vt in ("L", "R", "SL"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_{process}_nldm_{date}.lib.gz")
        files.append(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{vt}VT_{process}_nldm_220123.lib")
    files += [f"{platform}/lib/NLDM/{macro}.lib" for macro in MACROS]
    return platform, files


def measure(mode, sdc, corner, odb_path, out_path):
    """Worst slew over the clock network's pins at one mode and corner, run in a process of its own."""
    from openroad import Design, Tech, Timing

    platform, files = liberty_files(CORNERS[corner])
    tech = Tech()
    for path in files:
        tech.readLiberty(path)
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    design.evalTclString(f"source {platform}/setRC.tcl")

    # The functional SDC sets its sign-off case (scan shift off) only when it sees SIGNOFF_MODE.
    design.evalTclString(f"set ::env(SIGNOFF_MODE) {mode}")
    design.evalTclString(f"read_sdc {sdc}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    routed = any(net.getWire() is not None for net in block.getNets())
    if routed:
        spef = os.path.splitext(out_path)[0] + ".spef"
        design.evalTclString("define_process_corner -ext_model_index 0 X")
        design.evalTclString(f"extract_parasitics -ext_model_file {platform}/rcx_patterns.rules")
        design.evalTclString(f"write_spef {spef}")
        design.evalTclString(f"read_spef {spef}")
    else:
        design.evalTclString("estimate_parasitics -placement")

    timing = Timing(design)
    slews = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK") \
                    and design.isInClock(iterm):
                slews.append((timing.getPinSlew(iterm, Timing.Max) * 1e12, design.getITermName(iterm)))
    with open(out_path, "w") as handle:
        json.dump({"pins": len(slews), "worst": max(slews, default=(0.0, "")),
                   "slews": [slew for slew, _ in slews], "extracted": routed}, handle)


def clock_slew(odb_path, modes, limit, work):
    lines = []
    failed = False
    for mode, sdc in modes.items():
        for corner in CORNERS:
            out_path = os.path.join(work, f"slew_{mode}_{corner}.json")
            if os.path.exists(out_path):
                os.remove(out_path)
            command = ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", "-python",
                       os.path.abspath(__file__), "--measure", mode, sdc, corner, odb_path, out_path]
            log = out_path[:-5] + ".log"
            with open(log, "w") as handle:
                try:
                    subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=MEASURE_TIMEOUT)
                except subprocess.TimeoutExpired:
                    pass
            if not os.path.exists(out_path):
                raise TargetError(f"clock slew at {mode}/{corner} could not be measured, see {log}")
            result = json.load(open(out_path))
            worst, pin = result["worst"]
            over = sum(1 for slew in result["slews"] if slew > limit)
            status = "PASS" if over == 0 and result["pins"] > 0 else "FAIL"
            failed |= status == "FAIL"
            source = "extracted" if result["extracted"] else "estimated, not routed"
            lines.append(f"clock slew {mode}/{corner:4}  worst {worst:.1f} ps at {pin}, {over} of "
                         f"{result['pins']} clock pins over {limit:g} ps ({source})  {status}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="specification targets of a dce database")
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--shift-sdc", default="constraints/dce_shift.sdc")
    parser.add_argument("--work", default="build/checks/targets")
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION_BAND, metavar=("LOW", "HIGH"),
                        help="utilization band in percent, LOW included")
    args = parser.parse_args()
    band = tuple(args.utilization)

    for path in (args.odb, args.config, args.shift_sdc):
        if not os.path.isfile(path):
            raise TargetError(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)
    sdc = functional_sdc(args.config)

    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    failures = 0

    # utilization
    figure = utilization(block)
    status = "PASS" if band[0] <= figure < band[1] else "FAIL"
    failures += status == "FAIL"
    print(f"utilization  {figure:.1f}% of the core (band {band[0]:g} to {band[1]:g}%)  {status}")

    # Vt mix
    slvt, cells = slvt_share(block)
    share = 100.0 * slvt / cells if cells else 100.0
    status = "PASS" if cells and share <= SLVT_SHARE_PCT else "FAIL"
    failures += status == "FAIL"
    print(f"SLVT share  {slvt} of {cells} cells, {share:.2f}% (at most {SLVT_SHARE_PCT:g}%)  {status}")

    # clock-path slew
    limits = clock_slew_limits(sdc)
    if not limits:
        print(f"clock slew  {os.path.relpath(sdc)} sets no set_max_transition -clock_path, nothing to judge  N/A")
    else:
        lines, failed = clock_slew(os.path.abspath(args.odb),
                                   {"func": sdc, "shift": os.path.abspath(args.shift_sdc)}, min(limits), args.work)
        for line in lines:
            print(line)
        failures += failed

    print(f"targets: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "--measure":
        measure(*sys.argv[2:])
        sys.exit(0)
    try:
        status = main()
    except (TargetError, OSError, KeyError, ValueError) as error:
        print(f"targets could not be checked: {error}")
        status = 2
    sys.exit(status)
