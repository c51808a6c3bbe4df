import argparse
import re
import sys
from pathlib import Path

# Edges counted after the stall register or the hold pin changes, as the
# interface specification gives them.
STALL_TO_GATED = 2
HOLD_TO_GATED = 3


def pin_net(netlist, instance_pattern, pin):
    text = Path(netlist).read_text()
    match = re.search(r"^\s*\S+\s+(" + instance_pattern + r")\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"stall_latency: no instance {instance_pattern} in {netlist}")
    connection = re.search(r"\." + pin + r"\(([^)]*)\)", match.group(2))
    if not connection:
        sys.exit(f"stall_latency: {match.group(1)} has no pin {pin}")
    return connection.group(1).strip()


# VCD
def read_vcd(path, wanted):
    codes = {}
    scope = []
    changes = {name: [] for name in wanted}
    time = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                for key, full in wanted.items():
                    if name == full:
                        codes.setdefault(words[3], []).append(key)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xzXZ" and words[0][1:] in codes:
                for key in codes[words[0][1:]]:
                    changes[key].append((time, words[0][0]))
            elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
                for key in codes[words[1]]:
                    changes[key].append((time, words[0][1:]))
    missing = [key for key, found in changes.items() if not found]
    if missing:
        sys.exit(f"stall_latency: no changes of {', '.join(missing)} in {path}")
    return changes


def value_before(changes, time):
    value = None
    for when, new in changes:
        if when >= time:
            break
        value = new
    return value


def changed_at(changes, time):
    return any(when == time for when, _ in changes)


def rose_at(changes, time):
    return any(when == time and new == "1" for when, new in changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the cluster's scope in the VCD")
    parser.add_argument("--tile-scope", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    options = parser.parse_args()

    nets = {
        "clock": f"{options.scope}.step_clk",
        "hold": f"{options.scope}.ctl_hold",
        "outputs": f"{options.scope}.ic_out_valid",
        "stall": f"{options.scope}." + pin_net(options.cluster_netlist, r"\\stall_q\$\S*", "QN"),
        "top_gated": f"{options.scope}." + pin_net(options.cluster_netlist, r"\\u_root_gate\.u_icg", "GCLK"),
        "tile_gated": f"{options.tile_scope}." + pin_net(options.tile_netlist, r"\\u_root_gate\.u_icg", "GCLK"),
    }
    changes = read_vcd(options.vcd, nets)
    edges = [when for when, new in changes["clock"] if new == "1"]

    def first_edge(condition, start=0):
        for index in range(start, len(edges)):
            if condition(edges[index]):
                return index
        sys.exit("stall_latency: the trace ends before the stall is seen")

    hold = first_edge(lambda t: value_before(changes["hold"], t) == "1")
    stall = first_edge(lambda t: changed_at(changes["stall"], t), hold)
    top_stop = first_edge(lambda t: not rose_at(changes["top_gated"], t), stall)
    tile_stop = first_edge(lambda t: not rose_at(changes["tile_gated"], t), stall)
    outputs_stop = first_edge(lambda t: value_before(changes["outputs"], t + 1) in ("0", "0000"), hold)
    release = first_edge(lambda t: value_before(changes["hold"], t) == "0", hold)
    clear = first_edge(lambda t: changed_at(changes["stall"], t), release)
    top_resume = first_edge(lambda t: rose_at(changes["top_gated"], t), clear)
    tile_resume = first_edge(lambda t: rose_at(changes["tile_gated"], t), clear)

    figures = {
        "stall_to_top_gated_edges": top_stop - stall,
        "stall_to_tile_gated_edges": tile_stop - stall,
        "hold_to_gated_edges": top_stop - hold,
        "hold_to_outputs_edges": outputs_stop - hold,
        "clear_to_top_gated_edges": top_resume - clear,
        "clear_to_tile_gated_edges": tile_resume - clear,
        "release_to_gated_edges": top_resume - release,
    }
    passed = (figures["stall_to_top_gated_edges"] == STALL_TO_GATED
              and figures["stall_to_tile_gated_edges"] == STALL_TO_GATED
              and figures["hold_to_gated_edges"] == HOLD_TO_GATED
              and figures["clear_to_top_gated_edges"] == STALL_TO_GATED
              and figures["clear_to_tile_gated_edges"] == STALL_TO_GATED
              and figures["release_to_gated_edges"] == HOLD_TO_GATED)
    print(("STALL-LATENCY PASS " if passed else "STALL-LATENCY FAIL ")
          + " ".join(f"{name}={value}" for name, value in figures.items()))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
