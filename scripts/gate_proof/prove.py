import argparse
import filecmp
import json
import os
import re
import string
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# REGISTER CORRESPONDENCE
# Besides the outputs, every register of the same name in both copies is
# compared, which lets induction close. Registers without reset start free in
# each copy and are left out. Release 1.2 loads its read registers in every
# cycle and release 1.4 only after a read, so those agree only where the
# answer or the loader takes them.
UNCOMPARED = {
    "tsc_stats": {"bank_q", "bank_read_done"},
    "tsc_coef": {"coef_a_q", "coef_b_q", "coef_a_read_done", "coef_b_read_done",
                 "pending_word0", "pending_word1", "pending_word2", "pending_word3"},
    "tsc_snapshot": {"raw_q", "corrected_q", "raw_read_done", "corrected_read_done"},
    "tsc_estimator": set(),
}

# A pending word agrees once the loader has filled it.
CONDITIONS = {
    "tsc_coef": {f"pending_word{word}": f"load_filled[{word}]" for word in range(4)},
}

# COVER POINTS
# Events on release 1.4's side that reach every changed clock group, so that a
# cover run shows the checks are not held off by the miter's own constraints
COVERS = {
    "tsc_stats": [f"rel14_stat_done && rel14_axi_bank == 2'd{bank} && rel14_stat_rdata != 64'd0" for bank in range(4)]
                 + ["rel14_st_blocks == 16'd2 && rel14_u_stat1_wen && rel14_u_stat1_din != 64'd0"],
    "tsc_coef": ["rel14_set_gain != 64'd0",
                 "rel14_coef_done && !rel14_axi_bank && rel14_coef_rdata != 64'd0",
                 "rel14_coef_done && rel14_axi_bank && rel14_coef_rdata != 64'd0",
                 "rel14_u_coef_a_wen && rel14_u_coef_a_din != 64'd0",
                 "rel14_u_coef_b_wen && rel14_u_coef_b_din != 64'd0",
                 "rel14_lms_ready && rel14_lms_tau != 64'd0"],
    "tsc_snapshot": ["rel14_snap_done_pulse && !rel14_axi_bank && rel14_snap_rdata != 64'd0",
                     "rel14_snap_done_pulse && rel14_axi_bank && rel14_snap_rdata != 64'd0",
                     "rel14_u_snap_raw_wen && rel14_u_snap_raw_din != 48'd0",
                     "rel14_u_snap_cor_wen && rel14_u_snap_cor_din != 64'd0"],
    "tsc_estimator": ["rel14_lms_valid && rel14_lms_step != 64'd0"],
}

COMMON_FILES = ["tsc_clock_gate.v", "tsc_mult.v", "tsc_reset_sync.v", "tsc_sram_256x64.v", "tsc_sram_256x48.v"]

# Macro wrappers of each unit
MACROS = {
    "tsc_stats": ["u_stat0", "u_stat1", "u_stat2", "u_stat3"],
    "tsc_coef": ["u_coef_a", "u_coef_b"],
    "tsc_snapshot": ["u_snap_cor", "u_snap_raw"],
    "tsc_estimator": [],
}

# Multipliers that can be cut out, with their product shared like the macro
# read data. The module is the same file in both releases and its operands are
# compared, so a product can differ only after an operand has.
CUTS = {
    "tsc_estimator": ["u_mult_yd", "u_mult_yy"],
}
CUT_COMMANDS = """
# MULTIPLIERS
blackbox $paramod*tsc_mult
expose -evert rel12_{unit}/t:$paramod*tsc_mult rel14_{unit}/t:$paramod*tsc_mult
"""

# Ports that the miter drives itself
CLOCK_PORT = "clk"
RESET_PORTS = {"core_rst_n": "core_rst_n", "core_srst_n": "core_srst_n"}
TIED_LOW = {"scan_mode", "scan_en"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def fill(name, values):
    with open(os.path.join(HERE, name)) as template:
        return string.Template(template.read()).substitute(values)


def signal(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def ports(design, module):
    if module not in design["modules"]:
        fail(f"module {module} missing from the read design")
    return {name: (port["direction"], len(port["bits"])) for name, port in design["modules"][module]["ports"].items()}


def classify(unit, before, after, cuts):
    """Sort the exposed ports of both copies into driven inputs and compared outputs."""
    old_before, new_before = before
    old_after, new_after = after

    extra = {name for name in new_before if name not in old_before}
    if any(name not in TIED_LOW for name in extra) or any(name not in new_before for name in old_before):
        fail(f"{unit}: the copies differ in ports beyond scan_en ({sorted(extra)})")
    for name, (direction, width) in old_before.items():
        if new_before[name] != (direction, width):
            fail(f"{unit}: port {name} differs between the copies")

    macros = sorted(name[:-len(".dout")] for name, (direction, _) in new_after.items()
                    if direction == "input" and name.endswith(".dout"))
    if macros != MACROS[unit]:
        fail(f"{unit}: the macro wrappers turned into ports are {macros}, not {MACROS[unit]}")

    cut_names = sorted(name[:-len(".product")] for name, (direction, _) in new_after.items()
                       if direction == "input" and name.endswith(".product"))
    if cut_names != cuts:
        fail(f"{unit}: the multipliers cut out are {cut_names}, not {cuts}")

    inputs = {}
    outputs = {}
    for name, (direction, width) in new_after.items():
        if direction == "input":
            inputs[name] = width
            continue
        if name in new_before:
            kind = "output"
        elif any(name.startswith(macro + ".") for macro in macros):
            kind = "macro"
        elif any(name.startswith(cut + ".") for cut in cuts):
            kind = "operand"
        else:
            kind = "register"
        if kind != "register" and old_after.get(name) != (direction, width):
            fail(f"{unit}: {kind} {name} is not the same in release 1.2")
        if kind == "register" and old_after.get(name) != (direction, width):
            continue
        if kind == "register" and name in UNCOMPARED[unit] and name not in CONDITIONS.get(unit, {}):
            continue
        outputs[name] = (kind, width)
    for name, (direction, width) in old_after.items():
        if direction == "input" and inputs.get(name) != width:
            fail(f"{unit}: input {name} of release 1.2 is not one of release 1.4")
    return inputs, outputs, macros


def write_miter(path, unit, inputs, outputs, old_ports, cover):
    lines = ["// Miter of one unit in releases 1.2 and 1.4 with the macro read data shared.",
             "module gate_miter ("]
    free = [name for name in inputs if name != CLOCK_PORT and name not in RESET_PORTS and name not in TIED_LOW]
    declarations = ["    input rst_core_n"]
    for name in free:
        declarations.append(f"    input [{inputs[name] - 1}:0] free_{signal(name)}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append("    // COPY OUTPUTS")
    for release in ("rel12", "rel14"):
        for name, (kind, width) in outputs.items():
            lines.append(f"    wire [{width - 1}:0] {release}_{signal(name)};")
    lines.append("""
    // CLOCK
    // One solver step is half a clk_core cycle, rising on odd steps.
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // RESETS
    // Both resets come from the raw core reset through the top level's own
    // synchronizers, the raw reset held for the first three cycles and free
    // after that. The synchronous reset is then never low while the
    // asynchronous one is high. Driven apart, the synchronous reset alone can
    // clear a granted read's enable while the answer goes on, and release 1.2
    // then answers with macro output that no read produced.
    wire core_rst_n;
    wire core_srst_n;
    reg  [3:0] step = 4'd0;
    reg        started = 1'b0;

    always @($global_clock)
        if (step != 4'd15)
            step <= step + 4'd1;

    always @*
        if (step < 4'd6)
            assume (!rst_core_n);

    tsc_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    tsc_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_sreset_sync (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_srst_n)
    );

    // Outputs are compared from the first edge with the synchronous reset on.
    always @(posedge clk)
        if (!core_srst_n)
            started <= 1'b1;

    // INPUTS
    // Every input changes just after a clk_core edge, as a flop drives it.
    // The macro read data and the products of cut multipliers are inputs
    // here too, free in every cycle and the same for both copies.""")
    for name in free:
        lines.append(f"    reg [{inputs[name] - 1}:0] {signal(name)};")
    lines.append("")
    lines.append("    always @(posedge clk) begin")
    for name in free:
        lines.append(f"        {signal(name)} <= free_{signal(name)};")
    lines.append("    end")
    lines.append("")
    lines.append("    // COPIES")
    for release, copy_ports in (("rel12", old_ports), ("rel14", None)):
        lines.append(f"    {release}_{unit} u_{release} (")
        connections = []
        for name in inputs:
            if copy_ports is not None and name not in copy_ports:
                continue
            if name == CLOCK_PORT:
                source = "clk"
            elif name in RESET_PORTS:
                source = RESET_PORTS[name]
            elif name in TIED_LOW:
                source = f"{inputs[name]}'d0"
            else:
                source = signal(name)
            connections.append(f"        .{escaped(name)}({source})")
        for name in outputs:
            connections.append(f"        .{escaped(name)}({release}_{signal(name)})")
        lines.append(",\n".join(connections))
        lines.append("    );")
        lines.append("")
    lines.append("    // CHECKS")
    lines.append("    always @*")
    lines.append("        if (started) begin")
    for name, (kind, width) in outputs.items():
        check = f"rel12_{signal(name)} == rel14_{signal(name)}"
        condition = CONDITIONS.get(unit, {}).get(name)
        if condition:
            register, index = condition.rstrip("]").split("[")
            check = f"!rel14_{register}[{index}] || {check}"
        lines.append(f"            {kind}_{signal(name)}: assert ({check});")
    lines.append("        end")
    if cover:
        lines.append("")
        lines.append("    always @*")
        lines.append("        if (started) begin")
        for number, event in enumerate(COVERS[unit]):
            lines.append(f"            event{number}: cover ({event});")
        lines.append("        end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as miter:
        miter.write("\n".join(lines) + "\n")


def prepare(unit, old, new, folder, cover, cut):
    os.makedirs(folder, exist_ok=True)
    cuts = CUTS.get(unit, []) if cut else []
    values = {"old": old, "new": new, "unit": unit, "models": HERE,
              "cut": CUT_COMMANDS.format(unit=unit) if cuts else ""}
    for name in ("read.ys", "expose.ys"):
        with open(os.path.join(folder, name), "w") as script:
            script.write(fill(name, values))

    log = os.path.join(folder, "ports.log")
    commands = "script read.ys; write_json before.json; script expose.ys; write_json after.json"
    with open(log, "w") as output:
        if subprocess.run(["yosys", "-q", "-p", commands], cwd=folder, stdout=output, stderr=subprocess.STDOUT).returncode:
            fail(f"{unit}: yosys could not read the two copies, see {log}")
    with open(os.path.join(folder, "before.json")) as source:
        before = json.load(source)
    with open(os.path.join(folder, "after.json")) as source:
        after = json.load(source)
    old_before, new_before = ports(before, f"rel12_{unit}"), ports(before, f"rel14_{unit}")
    old_after, new_after = ports(after, f"rel12_{unit}"), ports(after, f"rel14_{unit}")
    inputs, outputs, macros = classify(unit, (old_before, new_before), (old_after, new_after), cuts)
    write_miter(os.path.join(folder, "miter.sv"), unit, inputs, outputs, old_after, cover)

    counts = {kind: sum(1 for entry in outputs.values() if entry[0] == kind)
              for kind in ("output", "macro", "operand", "register")}
    with open(os.path.join(folder, "compared.txt"), "w") as listing:
        for name, (kind, width) in outputs.items():
            listing.write(f"{kind} {name} {width}\n")
    return counts, macros + cuts


def run(job, results, lock):
    unit, method, cycles, timeout, folder = job["unit"], job["method"], job["cycles"], job["timeout"], job["folder"]
    mode = {"induction": "prove", "bounded": "bmc", "cover": "cover"}[method]
    steps = 2 * cycles
    values = {"mode": mode, "steps": steps, "timeout": timeout, "engine": job["engine"]}
    with open(os.path.join(folder, "unit.sby"), "w") as sby:
        sby.write(fill("unit.sby", values))
    processes = 2 if mode == "prove" and job["engine"].startswith("smtbmc") else 1
    start = time.time()
    log = os.path.join(folder, "sby.log")
    with open(log, "w") as output:
        code = subprocess.run(["sby", "-f", "-j", str(processes), "unit.sby"], cwd=folder,
                              stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = round(time.time() - start)

    # The verdict is the last DONE line of the job's own log.
    status = "ERROR"
    failed = []
    job_log = os.path.join(folder, "unit", "logfile.txt")
    if os.path.exists(job_log):
        with open(job_log) as source:
            text = source.read()
        done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
        if done:
            status = done[-1][0]
        failed = sorted(set(re.findall(r"Assert failed in gate_miter: (\S+)", text)))

        # A pass must also show the step that makes it one.
        if method == "induction":
            shown = "successful proof by k-induction" in text
        elif method == "bounded":
            shown = re.search(rf"Checking assertions in step {steps - 1}\.\.", text) is not None
        else:
            shown = len(set(re.findall(r"Reached cover statement .* at gate_miter: (\w+)", text))) == len(COVERS[unit])
        if status == "PASS" and not shown:
            status = "UNPARSED"
    if status == "PASS" and code != 0:
        status = "ERROR"
    with lock:
        results[unit] = {"method": method, "cycles": cycles, "steps": steps, "status": status,
                         "seconds": seconds, "failed": failed, "log": job_log}
        print(f"{unit} {method} {cycles} cycles: {status} in {seconds} s" + (f", failing {' '.join(failed)}" if failed else ""),
              flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--processes", type=int, default=6)
    parser.add_argument("--cut", action="append", default=[], help="unit whose multipliers are cut out")
    parser.add_argument("plan", nargs="+", help="UNIT:METHOD:CYCLES:TIMEOUT")
    arguments = parser.parse_args()

    old = os.path.abspath(arguments.old)
    new = os.path.abspath(arguments.new)
    for name in COMMON_FILES:
        if not filecmp.cmp(os.path.join(old, "rtl", name), os.path.join(new, "rtl", name), shallow=False):
            fail(f"rtl/{name} differs between the releases, so the copies cannot share it")

    # PREPARE
    jobs = []
    for entry in arguments.plan:
        unit, method, cycles, timeout, *engine = entry.split(":")
        engine = " ".join(engine) or "smtbmc yices"
        if engine not in ("smtbmc yices", "smtbmc z3"):
            fail(f"bad engine in plan entry {entry}")
        if method not in ("induction", "bounded", "cover") or unit not in UNCOMPARED:
            fail(f"bad plan entry {entry}")
        folder = os.path.abspath(os.path.join(arguments.out, unit))
        counts, macros = prepare(unit, old, new, folder, method == "cover", unit in arguments.cut)
        print(f"{unit}: {counts['output']} outputs, {counts['macro']} macro pins and {counts['operand']} "
              f"multiplier pins of {' '.join(macros) or 'no instance'}, {counts['register']} registers compared",
              flush=True)
        jobs.append({"unit": unit, "method": method, "cycles": int(cycles), "timeout": int(timeout), "folder": folder,
                     "engine": engine})

    # RUN
    # A prove job runs its base case and induction step at once, so it
    # counts two solver processes.
    results = {}
    lock = threading.Lock()
    threads = []
    budget = threading.Semaphore(arguments.processes)
    for job in jobs:
        weight = 2 if job["method"] == "induction" and job["engine"].startswith("smtbmc") else 1

        def work(job=job, weight=weight):
            try:
                run(job, results, lock)
            finally:
                for _ in range(weight):
                    budget.release()

        for _ in range(weight):
            budget.acquire()
        thread = threading.Thread(target=work)
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()

    # SUMMARY
    os.makedirs(os.path.dirname(os.path.abspath(arguments.summary)), exist_ok=True)
    good = True
    with open(arguments.summary, "w") as summary:
        for job in jobs:
            result = results.get(job["unit"], {"status": "ERROR", "seconds": 0, "failed": []})
            status = result["status"]
            summary.write(f"unit={job['unit']} method={job['method']} engine={job['engine'].replace(' ', '_')} "
                          f"depth_cycles={job['cycles']} "
                          f"steps={2 * job['cycles']} result={status} seconds={result['seconds']}"
                          + (f" failing={','.join(result['failed'])}" if result["failed"] else "") + "\n")
            if arguments.expect == "pass":
                good &= status == "PASS"
            else:
                # A counterexample must reach an output or a macro pin, not only a register.
                good &= status == "FAIL" and any(name.startswith(("output_", "macro_")) for name in result["failed"])
    with open(arguments.summary) as summary:
        print(summary.read(), end="")
    if not good:
        fail(f"proof ended other than {arguments.expect.upper()} for some unit, see {arguments.summary}")
    if arguments.expect == "pass":
        print("PASS every unit ended PASS")
    else:
        print("PASS the proof found a counterexample in every unit")


if __name__ == "__main__":
    main()
