"""Clock skew in both modes at three corners, from the rows of scripts/layout_checks/clock_skew.tcl

Usage: clock_skew.py ROWS.tsv... [--signoff TIMING_DIR]

Prints, for each mode, corner and clock, the skew and the register pins at its ends, then the subtree
of each clock gate side by side at the slow and fast corners, and the gates whose flops lie outside
the 0.20 ns window around the median at the worst corner. With --signoff, the skew of each mode,
corner and clock is set beside the one that a sign-off timing folder's register sink rows give.
The last line is 'clock_skew: PASS' once every file was read whole.
"""
import os
import statistics
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
WINDOW_NS = 0.20


REPORT = open(os.environ["CHECK_REPORT"], "w") if os.environ.get("CHECK_REPORT") else None


def say(text=""):
    print(text)
    if REPORT:
        REPORT.write(text + "\n")
        REPORT.flush()


def fail(text):
    say(f"FAIL  {text}")
    say("clock_skew: FAIL")
    sys.exit(1)


def read_rows(paths):
    skews, sinks, gates = [], {}, []
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        before = len(skews)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "skew" and len(fields) == 11:
                    mode, corner, clock, count, shut, low, high, skew, low_pin, high_pin = fields[1:]
                    skews.append(dict(mode=mode, corner=corner, clock=clock, count=int(count),
                                      shut=int(shut), low=float(low), high=float(high), skew=float(skew),
                                      low_pin=low_pin, high_pin=high_pin))
                elif kind == "sink" and len(fields) == 6:
                    mode, corner, clock, pin, value = fields[1:]
                    sinks.setdefault((mode, corner, clock), {})[pin] = float(value)
                elif kind == "gate" and len(fields) == 15:
                    (mode, corner, name, gate_in, clocks, flops, level_low, level_high, low, high, load,
                     driver, cells, span) = fields[1:]
                    gates.append(dict(mode=mode, corner=corner, name=name, gate_in=gate_in, clocks=clocks,
                                      flops=int(flops), levels=f"{level_low}-{level_high}", low=low,
                                      high=high, load=load, driver=driver, cells=int(cells),
                                      span=span))
                else:
                    fail(f"{path}:{number}: line not understood: {line[:80]}")
        if len(skews) == before:
            fail(f"{path} holds no skew row")
    if not skews:
        fail("no skew row was read")
    return skews, sinks, gates


def signoff_skews(folder, mode, corner):
    path = os.path.join(folder, mode, SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                values.setdefault(fields[1], []).append(float(fields[3]))
    if not values:
        fail(f"{path} has no sink row")
    return {clock: max(v) - min(v) for clock, v in values.items()}


def main():
    arguments = sys.argv[1:]
    signoff = None
    if "--signoff" in arguments:
        at = arguments.index("--signoff")
        signoff = arguments[at + 1]
        del arguments[at:at + 2]
    skews, sinks, gates = read_rows(arguments)

    say("skew by mode, corner and clock (register pins midway between early and late arrival)")
    header = f"{'mode':6} {'corner':6} {'clock':6} {'pins':>6} {'skew ns':>8}"
    if signoff:
        header += f" {'sign-off':>9} {'diff':>7}"
    say(header + "  earliest / latest pin")
    cache = {}
    for row in skews:
        line = (f"{row['mode']:6} {row['corner']:6} {row['clock']:6} {row['count']:6d} "
                f"{row['skew']:8.4f}")
        if signoff:
            key = (row["mode"], row["corner"])
            if key not in cache:
                cache[key] = signoff_skews(signoff, *key)
            if row["clock"] not in cache[key]:
                fail(f"sign-off has no sink row of clock {row['clock']} in {key}")
            theirs = cache[key][row["clock"]]
            line += f" {theirs:9.4f} {row['skew'] - theirs:+7.4f}"
        say(line + f"  {row['low_pin']} {row['low']:.3f} / {row['high_pin']} {row['high']:.3f}")
    worst = max(skews, key=lambda row: row["skew"])
    say(f"worst: {worst['mode']} {worst['corner']} {worst['clock']}, {worst['skew']:.4f} ns")

    say()
    say("clock gate subtrees at slow and fast (arrivals in ns; load in pF at slow; the shift mode "
          "for gates shut in the function)")
    by_gate = {}
    for row in gates:
        by_gate.setdefault(row["name"], {})[(row["mode"], row["corner"])] = row
    say(f"{'gate':42} {'clock':5} {'flops':>5} {'levels':>6} {'slow min':>8} {'slow max':>8} "
          f"{'fast min':>8} {'fast max':>8} {'load':>7} {'span um':>9}  driver of that load")

    def pick(rows, corner):
        row = rows.get(("func", corner))
        if row is None or row["flops"] == 0:
            row = rows.get(("shift", corner))
        return row

    ordered = []
    for name, rows in by_gate.items():
        slow, fast = pick(rows, "slow"), pick(rows, "fast")
        if slow is None or fast is None:
            fail(f"gate {name} lacks a slow or fast row")
        ordered.append((slow["clocks"], -float(slow["high"]) if slow["flops"] else 0.0, name, slow, fast))
    for _, _, name, slow, fast in sorted(ordered):
        say(f"{name:42} {slow['clocks']:5} {slow['flops']:5d} {slow['levels']:>6} {slow['low']:>8} "
              f"{slow['high']:>8} {fast['low']:>8} {fast['high']:>8} {slow['load']:>7} {slow['span']:>9}  "
            f"{slow['driver']}")

    say()
    key = (worst["mode"], worst["corner"], worst["clock"])
    values = sinks[key]
    median = statistics.median(values.values())
    low_edge, high_edge = median - WINDOW_NS / 2, median + WINDOW_NS / 2
    say(f"{key[0]} {key[1]} {key[2]}: median {median:.3f} ns; register pins outside "
          f"{low_edge:.3f} to {high_edge:.3f} ns")
    early = sum(1 for v in values.values() if v < low_edge)
    late = sum(1 for v in values.values() if v > high_edge)
    say(f"early {early}, late {late}, of {len(values)}")
    say("clock_skew: PASS")


main()
