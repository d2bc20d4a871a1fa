#!/usr/bin/env python3

import argparse
import os

RULE = "-" * 67
PERIOD = 690.0


def line(delay, time, what, slew=None, edge=""):
    slew_text = f"{slew:8.3f}" if slew is not None else " " * 8
    delay_text = f"{delay:9.3f}" if delay is not None else " " * 9
    return f"{slew_text}{delay_text}{time:9.3f} {edge or ' '} {what}"


def head(port, kind, delay, endpoint):
    start = f"{port} (input port clocked by clk)" if kind == "input" else "u_launch/q_reg"
    end = endpoint if kind == "input" else f"{port} (output port clocked by clk)"
    lines = [f"Startpoint: {start}"]
    if kind == "output":
        lines.append("            (rising edge-triggered flip-flop clocked by clk)")
    lines.append(f"Endpoint: {end}")
    if kind == "input":
        lines.append("          (rising edge-triggered flip-flop clocked by clk)")
    lines += ["Path Group: clk", f"Path Type: {delay}", "", "    Slew    Delay     Time   Description", RULE]
    return lines


def tail(required, arrival):
    return [RULE, f"{' ' * 17}{required:9.3f}   data required time", f"{' ' * 17}{-arrival:9.3f}   data arrival time",
            RULE, f"{' ' * 17}{required - arrival:9.3f}   slack (MET)", ""]


def input_path(port, delay, value, flat):
    """Setup (max) or hold (min) VALUE at an input, as the routed layout or the view alone reports it."""
    edge = PERIOD if delay == "max" else 0.0
    if flat:
        latency, external, data, capture_clock = 399.065, 280.0 if delay == "max" else 0.0, 111.861, 357.412
        uncertainty = -20.0 if delay == "max" else 8.0
        check = data - value - capture_clock if delay == "max" else value + data - capture_clock
        start = latency + external
        arrival = start + data
        lines = head(port, "input", delay, "u_reg/q_reg")
        lines += [line(0.0, 0.0, "clock clk (rise edge)"), line(0.0, 0.0, "clock source latency"),
                  line(0.0, 0.0, "clk (in)", 0.0, "^"), line(latency, latency, "u_ref/CLK (DFF)", 21.028, "^"),
                  line(external, start, "input external delay", edge="^"), line(0.0, start, f"{port} (in)", 0.0, "^"),
                  line(data, arrival, "u_reg/D (DFF)", 15.434, "^"), f"{' ' * 17}{arrival:9.3f}   data arrival time", ""]
        clock = edge + capture_clock
        required = clock + uncertainty + check
        lines += [line(edge, edge, "clock clk (rise edge)"), line(0.0, edge, "clock source latency"),
                  line(0.0, edge, "clk (in)", 0.0, "^"), line(capture_clock, clock, "u_reg/CLK (DFF)", 19.261, "^"),
                  line(uncertainty, clock + uncertainty, "clock uncertainty"),
                  line(0.0, clock + uncertainty, "clock reconvergence pessimism"),
                  line(check, required, f"library {'setup' if delay == 'max' else 'hold'} time"),
                  f"{' ' * 17}{required:9.3f}   data required time"]
        return lines + tail(required, arrival)
    check = -value if delay == "max" else value
    required = edge + check
    lines = head(port, "input", delay, "u_model")
    lines += [line(0.0, 0.0, "clock clk (rise edge)"), line(0.0, 0.0, "clock network delay (propagated)"),
              line(0.0, 0.0, "input external delay", edge="^"), line(0.0, 0.0, f"{port} (in)", 0.0, "^"),
              line(0.0, 0.0, f"u_model/{port} (tiny)", 0.0, "^"), f"{' ' * 17}{0.0:9.3f}   data arrival time", "",
              line(edge, edge, "clock clk (rise edge)"), line(0.0, edge, "clock source latency"),
              line(0.0, edge, "clk (in)", 0.0, "^"), line(0.0, edge, "u_model/clk (tiny)", 0.0, "^"),
              line(0.0, edge, "clock reconvergence pessimism"),
              line(check, required, f"library {'setup' if delay == 'max' else 'hold'} time"),
              f"{' ' * 17}{required:9.3f}   data required time"]
    return lines + tail(required, 0.0)


def output_path(port, delay, value, flat):
    """Clock to output VALUE at an output."""
    edge = PERIOD if delay == "max" else 0.0
    lines = head(port, "output", delay, "")
    lines += [line(0.0, 0.0, "clock clk (rise edge)"), line(0.0, 0.0, "clock source latency"),
              line(0.0, 0.0, "clk (in)", 0.0, "^")]
    if flat:
        lines += [line(403.914, 403.914, "u_launch/CLK (DFF)", 20.184, "^"),
                  line(value - 403.914, value, f"{port} (out)", 68.363, "^")]
    else:
        lines += [line(0.0, 0.0, "u_model/clk (tiny)", 0.0, "^"),
                  line(value, value, f"u_model/{port} (tiny)", 68.406, "^"), line(0.0, value, f"{port} (out)", 68.406, "^")]
    required = edge - (310.0 if delay == "max" and flat else 0.0)
    lines += [f"{' ' * 17}{value:9.3f}   data arrival time", "", line(edge, edge, "clock clk (rise edge)"),
              line(0.0, edge, "clock network delay (propagated)"), line(0.0, edge, "clock reconvergence pessimism"),
              line(required - edge, required, "output external delay"), f"{' ' * 17}{required:9.3f}   data required time"]
    return lines + tail(required, value)


FIGURES = {("d_in", "max"): -222.647, ("d_in", "min"): 315.641, ("q_out", "max"): 606.076, ("q_out", "min"): 517.896}


def write(path, flat, shift=None, drop=None, empty=None):
    """A report of both ports; SHIFT {(port, delay, transition): ps} moves a figure, DROP leaves a section out,
    EMPTY puts the timer's answer for no path in its place."""
    out = []
    for port in ("d_in", "q_out"):
        for delay in ("max", "min"):
            for transition in ("rise", "fall"):
                key = (port, delay, transition)
                if key == drop:
                    continue
                out.append(f"PORT {port} {delay} {transition}")
                if key == empty:
                    out += ["No paths found.", ""]
                    continue
                value = FIGURES[(port, delay)] + (shift or {}).get(key, 0.0)
                make = input_path if port == "d_in" else output_path
                out += make(port, delay, value, flat)
    with open(path, "w") as f:
        f.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = args.out
    write(f"{out}/flat.txt", True)
    write(f"{out}/model.txt", False, shift={("q_out", "max", "rise"): 0.41, ("q_out", "min", "fall"): -0.10})
    # A view whose setup reads 5 ps better than the layout, one 12 ps worse, one 4 ps worse (allowed)
    write(f"{out}/model_optimistic.txt", False, shift={("d_in", "max", "rise"): -5.0})
    write(f"{out}/model_pessimistic.txt", False, shift={("d_in", "min", "fall"): 12.0})
    write(f"{out}/model_within.txt", False, shift={("q_out", "max", "fall"): 4.0})
    # An output whose early clock to output reads 3 ps later in the view (optimistic for hold at the top)
    write(f"{out}/model_early_output.txt", False, shift={("q_out", "min", "rise"): 3.0})
    write(f"{out}/model_missing.txt", False, drop=("q_out", "min", "fall"))
    write(f"{out}/flat_no_path.txt", True, empty=("d_in", "max", "fall"))
    with open(f"{out}/flat.txt") as f:
        text = f.read()
    with open(f"{out}/flat_cut.txt", "w") as f:
        f.write(text[:text.index("data arrival time")])


if __name__ == "__main__":
    main()
