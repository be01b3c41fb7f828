#!/usr/bin/env python3
# ============================================================================
# share_registers.py
# Share registers that the mutation cannot reach
# ============================================================================

import json
import sys
import threading

FLOP = "$_DFF_P_"


def share(source, target, module_name, reference_prefix, candidate_prefix):
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][module_name]
    cells = module["cells"]

    # Drivers and register types
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for index, bit in enumerate(bits):
                    driver[bit] = (name, port, index)
    flops = [name for name, cell in cells.items() if cell["type"] == FLOP]
    unknown = {cell["type"] for cell in cells.values()
               if cell["type"] != FLOP and ("FF" in cell["type"] or "LATCH" in cell["type"])}
    if unknown:
        return "unexpected register types: " + " ".join(sorted(unknown))

    # Pair candidate flops with reference flops by net name. A flop that
    # drives nets of both copies was already merged by Yosys.
    owner = {}
    for net, info in module["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                owner.setdefault(bit, []).append((net, index, info["attributes"].get("init")))
    reference_flops = {}
    candidate_flops = {}
    for flop in flops:
        names = owner.get(cells[flop]["connections"]["Q"][0], [])
        if any(net.startswith(reference_prefix) for net, index, init in names):
            for net, index, init in names:
                if net.startswith(reference_prefix):
                    reference_flops[(net[len(reference_prefix):], index)] = (flop, init)
            continue
        for net, index, init in names:
            if net.startswith(candidate_prefix):
                candidate_flops[flop] = (net[len(candidate_prefix):], index, init)
    pairs = {}
    for flop, (net, index, init) in candidate_flops.items():
        match = reference_flops.get((net, index))
        if match and match[1] == init:
            pairs[flop] = match[0]

    # Drop pairs whose next-state logic differs, until none is dropped. The
    # pairs left compute the same next state from shared signals, so merging
    # them only fixes their start state to be equal.
    rounds = 0
    while True:
        rounds += 1
        keys = {}
        memo = {}

        def signature(bit):
            if not isinstance(bit, int):
                return keys.setdefault(("constant", bit), len(keys))
            if bit in memo:
                return memo[bit]
            source = driver.get(bit)
            if source is None:
                key = ("free", bit)
            elif cells[source[0]]["type"] == FLOP:
                key = ("flop", pairs.get(source[0], source[0]))
            else:
                cell = cells[source[0]]
                inputs = tuple(
                    (pin, tuple(signature(b) for b in pins))
                    for pin, pins in sorted(cell["connections"].items())
                    if cell["port_directions"].get(pin) == "input"
                )
                key = (cell["type"], inputs, source[1], source[2])
            memo[bit] = keys.setdefault(key, len(keys))
            return memo[bit]

        dropped = [
            candidate for candidate, reference in pairs.items()
            if signature(cells[candidate]["connections"]["D"][0])
            != signature(cells[reference]["connections"]["D"][0])
        ]
        for candidate in dropped:
            del pairs[candidate]
        if not dropped:
            break

    # Rewire the candidate copy onto the shared flops
    replace = {cells[candidate]["connections"]["Q"][0]: cells[reference]["connections"]["Q"][0]
               for candidate, reference in pairs.items()}
    for candidate in pairs:
        del cells[candidate]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [replace.get(bit, bit) for bit in bits]
    for info in module["netnames"].values():
        info["bits"] = [replace.get(bit, bit) for bit in info["bits"]]

    with open(target, "w") as handle:
        json.dump(design, handle)
    print(f"share_registers: {len(pairs)} of {len(candidate_flops)} candidate flops shared "
          f"after {rounds} rounds, {len(candidate_flops) - len(pairs)} left apart")
    return None


if __name__ == "__main__":
    # The signature recursion follows whole multiplier cones, so it needs a
    # deep stack and runs in a thread that has one.
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    result = []
    worker = threading.Thread(target=lambda: result.append(share(*sys.argv[1:6])))
    worker.start()
    worker.join()
    if not result or result[0]:
        sys.exit(result[0] if result else "share_registers: failed")
