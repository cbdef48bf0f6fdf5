#!/usr/bin/env python3
"""Hold and setup slack of sign-off against the flow's final timing, by endpoint class."""

import argparse
import math
import sys

CLASSES = ["scan SI", "SRAM input", "flop D", "clock-gate enable", "output port", "other"]


def read_flow(path):
    slacks = {}
    masters = {}
    ports = {}
    arrivals = {}
    chosen = []
    ended = False
    with open(path) as lines:
        for line in lines:
            word = line.rstrip("\n").split("\t")
            if word[0] == "slack":
                corner, side, role, slack, pin, master, start = word[1:8]
                slacks[(corner, side, pin)] = (float(slack), role, start)
                masters[pin] = master
            elif word[0] == "port":
                slack = None if word[3] == "-" else float(word[3])
                ports[(word[1], word[2])] = (slack, word[4], word[5])
            elif word[0] == "arrival" and word[3] != "-":
                arrivals[(word[1], word[2])] = (float(word[3]), float(word[4]))
            elif word[0] == "reference_chosen":
                chosen = word[2:]
            elif word[0] == "end":
                ended = True
    if not ended:
        sys.exit(f"FAIL hold_correlation: {path} is cut short (no end line)")
    return slacks, masters, ports, arrivals, chosen


# Sign-off's own facts file: slack lines in ns, one corner, its reference
# register as 'nearest clk,PIN'.
def read_signoff(path, corner):
    slacks = {}
    reference = None
    ended = False
    with open(path) as lines:
        for line in lines:
            word = line.rstrip("\n").split("\t")
            if word[0] == "slack":
                side, role, _, slack, pin = word[1:6]
                start = word[6] if len(word) > 6 else ""
                slacks[(corner, side, pin)] = (1000.0 * float(slack), role, start)
            elif word[0] == "nearest" and word[1].startswith("clk,"):
                reference = word[1][4:]
            elif word[0] == "end":
                ended = True
    if not ended:
        sys.exit(f"FAIL hold_correlation: {path} is cut short (no end line)")
    return slacks, reference


def endpoint_class(pin, master):
    if master == "port":
        return "output port"
    if master.startswith("fakeregfile"):
        return "SRAM input"
    if master.startswith("ICG"):
        return "clock-gate enable"
    if pin.endswith("/SI"):
        return "scan SI"
    if pin.endswith("/D") and ("DF" in master or "SDF" in master):
        return "flop D"
    return "other"


def percentile(values, share):
    ordered = sorted(values)
    at = max(0, min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1))
    return ordered[at]


def row(name, flow, signoff):
    differences = [s - f for f, s in zip(flow, signoff)]
    if not differences:
        return f"{name:<18} {0:>6}"
    return (f"{name:<18} {len(differences):>6} {min(flow):>8.1f} {min(signoff):>8.1f} "
            f"{min(differences):>7.1f} {percentile(differences, 0.05):>7.1f} "
            f"{percentile(differences, 0.5):>7.1f} {max(differences):>7.1f}")


HEADER = (f"{'class':<18} {'count':>6} {'flow':>8} {'signoff':>8} "
          f"{'dmin':>7} {'d5%':>7} {'dmed':>7} {'dmax':>7}")


def table(title, pairs, masters):
    by_class = {name: ([], []) for name in CLASSES}
    for pin, (flow, signoff) in pairs.items():
        flow_list, signoff_list = by_class[endpoint_class(pin, masters.get(pin, ""))]
        flow_list.append(flow)
        signoff_list.append(signoff)
    lines = [title, HEADER]
    for name in CLASSES:
        lines.append(row(name, *by_class[name]))
    lines.append(row("all", [f for f, _ in pairs.values()], [s for _, s in pairs.values()]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="flow side, from hold_correlation.tcl")
    parser.add_argument("--signoff", action="append", required=True, metavar="CORNER=FILE",
                        help="sign-off's facts file of one corner (sta.tsv)")
    parser.add_argument("--signoff-paths", action="append", default=[], metavar="CORNER=FILE",
                        help="sign-off side from hold_correlation.tcl, for the port paths")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--setup-count", type=int, default=2000)
    parser.add_argument("--target", type=float, default=5.0, help="sign-off's worst hold, ps")
    parser.add_argument("--guard", type=float, default=3.0, help="ps on top of the target")
    parser.add_argument("--band", type=float, default=5.0,
                        help="ps above the flow's worst hold of a corner, for the endpoints that the repair holds")
    parser.add_argument("--margin-now", type=float, help="the flow's hold margin for this layout, ps")
    parser.add_argument("--offset-now", type=float, help="the flow's port offset for this layout, ps")
    parser.add_argument("--run", default="", help="name of the run for the table's title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv", help="every endpoint, both sides")
    args = parser.parse_args()

    flow, masters, flow_ports, flow_arrivals, flow_chosen = read_flow(args.flow)
    signoff = {}
    references = {}
    for item in args.signoff:
        corner, path = item.split("=", 1)
        slacks, references[corner] = read_signoff(path, corner)
        signoff.update(slacks)
    signoff_ports = {}
    signoff_arrivals = {}
    for item in args.signoff_paths:
        corner, path = item.split("=", 1)
        _, _, ports, arrivals, _ = read_flow(path)
        signoff_ports.update({key: value for key, value in ports.items() if key[0] == corner})
        signoff_arrivals.update({key: value for key, value in arrivals.items() if key[0] == corner})

    out = [f"Hold correlation, sign-off minus flow final, ps. {args.run}".rstrip(), ""]
    faults = []
    for corner, reference in references.items():
        if reference is None:
            faults.append(f"sign-off's file of {corner} names no clk reference register")
            references[corner] = "-"
    worst_near = {}
    csv_rows = []

    # Hold at each corner
    for corner in sorted(references):
        pairs = {}
        missing = 0
        for (c, side, pin), (slack, role, _) in signoff.items():
            if c != corner or side != "min":
                continue
            if (corner, "min", pin) not in flow:
                missing += 1
                continue
            pairs[pin] = (flow[(corner, "min", pin)][0], slack)
            csv_rows.append((corner, "hold", pin, flow[(corner, "min", pin)][0], slack))
        flow_only = sum(1 for (c, side, pin) in flow if c == corner and side == "min"
                        and (corner, "min", pin) not in signoff)
        if not pairs:
            faults.append(f"no hold endpoint of {corner} on both sides")
            continue
        out += table(f"Hold at {corner}", pairs, masters)
        out.append(f"endpoints on one side only: {missing} sign-off, {flow_only} flow")
        floor = min(f for f, _ in pairs.values())
        near = [s - f for f, s in pairs.values() if f < floor + args.band]
        worst_near[corner] = min(near)
        out.append(f"{len(near)} endpoints within {args.band:.0f} ps of the flow's worst: difference "
                   f"min {min(near):.1f}, 5% {percentile(near, 0.05):.1f}, median {percentile(near, 0.5):.1f}")
        out.append("")

    # Setup at the slow corner
    corner = args.setup_corner
    if corner in references:
        setup = sorted(((slack, pin) for (c, side, pin), (slack, _, _) in signoff.items()
                        if c == corner and side == "max" and (c, "max", pin) in flow))[:args.setup_count]
        pairs = {pin: (flow[(corner, "max", pin)][0], slack) for slack, pin in setup}
        for pin, (f, s) in pairs.items():
            csv_rows.append((corner, "setup", pin, f, s))
        out += table(f"Setup at {corner}, sign-off's {len(pairs)} worst endpoints", pairs, masters)
        out.append("")

    # Input ports
    flow_reference = flow_chosen[0] if flow_chosen else "?"
    out.append("Input port reference register (clk) and its rising clock arrival, early:late, ps")
    out.append(f"flow, chosen before the parasitics are read: {flow_reference}")
    if len(flow_chosen) > 1 and flow_chosen[1] != flow_chosen[0]:
        out.append(f"flow, the same choice after the parasitics: {flow_chosen[1]}")
    for corner in sorted(references):
        out.append(f"sign-off at {corner}: {references[corner]}")
    for corner in sorted(references):
        pins = [flow_reference, references[corner]]
        for pin in dict.fromkeys(pins):
            f = flow_arrivals.get((corner, pin))
            s = signoff_arrivals.get((corner, pin))
            text_f = f"{f[0]:.1f}:{f[1]:.1f}" if f else "-"
            text_s = f"{s[0]:.1f}:{s[1]:.1f}" if s else "-"
            out.append(f"  {corner} {pin:<58} flow {text_f:>13}  sign-off {text_s:>13}")
    out.append("")
    port_differences = {}
    if signoff_ports:
        untimed = {key[1] for key in signoff_ports if signoff_ports[key][2] == "-"}
        flow_untimed = {key[1] for key in flow_ports if flow_ports[key][2] == "-"}
        out.append("Worst hold path from each input port, by the clock that captures it")
        out.append(f"{'corner':<6} {'clock':<7} {'ports':>5} {'flow':>8} {'signoff':>8} {'dmin':>7} {'dmed':>7} "
                   f"{'dmax':>7}  worst sign-off port")
        for corner in sorted(references):
            for clock in ("clk", "reg_clk"):
                keys = [key for key in flow_ports if key[0] == corner and key in signoff_ports
                        and flow_ports[key][2] == clock and signoff_ports[key][2] == clock]
                if not keys:
                    if clock == "clk":
                        faults.append(f"no clk input port path of {corner} on both sides")
                    continue
                f = [flow_ports[key][0] for key in keys]
                s = [signoff_ports[key][0] for key in keys]
                d = [b - a for a, b in zip(f, s)]
                if clock == "clk":
                    floor = min(f)
                    near = [b - a for a, b in zip(f, s) if a < floor + args.band]
                    port_differences[corner] = (min(near), floor, len(near))
                worst = min(keys, key=lambda key: signoff_ports[key][0])
                out.append(f"{corner:<6} {clock:<7} {len(keys):>5} {min(f):>8.1f} {min(s):>8.1f} {min(d):>7.1f} "
                           f"{percentile(d, 0.5):>7.1f} {max(d):>7.1f}  {worst[1]} {signoff_ports[worst][0]:.1f}")
                for key in keys:
                    csv_rows.append((corner, "port", key[1], flow_ports[key][0], signoff_ports[key][0]))
        out.append(f"input ports with no hold path: {len(untimed)} in sign-off, {len(flow_untimed)} in the flow, "
                   f"{len(untimed & flow_untimed)} of them on both sides")
        for corner, (difference, floor, count) in sorted(port_differences.items()):
            out.append(f"{corner}: {count} clk ports within {args.band:.0f} ps of the flow's worst port, "
                       f"smallest difference {difference:.1f}")
        for corner in sorted(references):
            own = flow_arrivals.get((corner, flow_reference))
            theirs = signoff_arrivals.get((corner, references[corner]))
            if own and theirs:
                out.append(f"{corner}: sign-off's reference arrives {theirs[0] - own[0]:+.1f} ps (early) against the flow's, "
                           "each in its own timer")
        out.append("")

    # Margin and port offset
    # The repair holds many endpoints just above the margin, and those near
    # the flow's worst hold at a corner stand for them. The margin lifts the
    # smallest difference among them to the goal, at both corners because
    # the repair takes one margin. Port paths are repaired to the margin plus
    # the offset. Where this layout's settings are given, the loss from the
    # repair to the final timing is added as well.
    goal = args.target + args.guard
    if worst_near:
        endpoint_loss = 0.0
        port_loss = 0.0
        if args.margin_now is not None:
            floor = min(f for (c, side, _), (f, _, _) in flow.items() if side == "min")
            endpoint_loss = max(0.0, args.margin_now - floor)
            out.append(f"Repair to final: worst flow hold {floor:.1f} against the margin of {args.margin_now:g}")
        if args.margin_now is not None and args.offset_now is not None and port_differences:
            floor = min(value[1] for value in port_differences.values())
            port_loss = max(0.0, args.margin_now + args.offset_now - floor)
            out.append(f"Repair to final: worst flow clk port hold {floor:.1f} against margin and offset "
                       f"{args.margin_now + args.offset_now:g}")
        margin = math.ceil(max(goal - d for d in worst_near.values()) + endpoint_loss)
        out.append(f"Goal: sign-off's worst hold at least {args.target:.0f} ps plus a {args.guard:.0f} ps guard, {goal:.0f} ps")
        out.append(f"Hold margin: {margin} ps, from the smallest difference near the flow's worst ("
                   + ", ".join(f"{c} {d:.1f}" for c, d in sorted(worst_near.items())) + f") and {endpoint_loss:.1f} ps lost after the repair")
        if port_differences:
            offset = max(goal - margin - d for d, _, _ in port_differences.values()) + port_loss
            out.append(f"Port offset on top of that margin: {max(0, math.ceil(offset))} ps, from the smallest difference "
                       "near the flow's worst clk port (" + ", ".join(f"{c} {d:.1f}" for c, (d, _, _) in sorted(port_differences.items()))
                       + f") and {port_loss:.1f} ps lost after the repair")
    figures = []
    if worst_near:
        figures.append(f"FIGURE hold_correlation_margin_ps {margin}")
        if port_differences:
            figures.append(f"FIGURE hold_correlation_port_offset_ps {max(0, math.ceil(offset))}")
    out += [""] + figures
    with open(args.out, "w") as table_file:
        table_file.write("\n".join(out) + "\n")
    if args.csv:
        with open(args.csv, "w") as csv_file:
            csv_file.write("corner,check,endpoint,flow_ps,signoff_ps\n")
            for corner, check, pin, f, s in csv_rows:
                csv_file.write(f"{corner},{check},{pin},{f:.3f},{s:.3f}\n")
    print("\n".join(out))
    for fault in faults:
        print(f"FAIL hold_correlation: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
