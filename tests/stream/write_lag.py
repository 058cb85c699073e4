import argparse

# mem_port timing in clk_mem cycles, as the pacing trace measures it
BURST_SPACING = 37       # burst start to the next burst start, back to back
FIRST_TAKE    = 2        # a command can be taken this many cycles after the previous acceptance
WRITE_TAKE    = 2        # a WRITE behind another can be taken this many cycles after that one's burst start
START         = 1        # acceptance to burst start when no burst is running
RATE          = 32       # the controller's minimum rate, one command in this many cycles
IDLE          = -100


# ONE COMMAND
# Times count from the previous acceptance, and burst is the start of the latest WRITE's burst.
# A 'slot' controller takes a command only 32 cycles after the previous one (or on multiples of
# that when it was not presented in time). An 'early' controller may take it any time from its
# presentation, and one presented after the 32 cycles at once. A 'spaced' controller may take it
# early too, but otherwise keeps to its 32-cycle points.
def takes(kind, burst, controller):
    presented = FIRST_TAKE if kind == "R" else max(FIRST_TAKE, burst + WRITE_TAKE)
    points = -(-presented // RATE) * RATE
    if controller == "slot":
        times = [points]
    elif controller == "early":
        times = range(presented, RATE + 1) if presented <= RATE else [presented]
    else:
        times = range(presented, points + 1)
    for time in times:
        start = max(time + START, burst + BURST_SPACING) if kind == "W" else burst
        yield time, max(IDLE, start - time)


# WORST CASE
# Largest a_i - a_0 - 32 i from an idle start, over every command order whose WRITE runs are at
# most run long and every acceptance time the controller may choose.
def worst(run, controller, commands):
    states = {(IDLE, 0): 0}
    result = 0
    for _ in range(commands):
        following = {}
        for (burst, length), behind in states.items():
            for kind in ("W", "R"):
                if kind == "W" and length == run:
                    continue
                for time, next_burst in takes(kind, burst, controller):
                    key = (next_burst, length + 1 if kind == "W" else 0)
                    value = behind + time - RATE
                    if following.get(key, value - 1) < value:
                        following[key] = value
                    result = max(result, value)
        states = following
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commands", type=int, default=300)
    args = parser.parse_args()
    for controller, runs in (("slot", range(5, 9)), ("early", range(5, 9)), ("spaced", range(1, 5))):
        for run in runs:
            print(f"{controller} controller, runs of up to {run} WRITEs: at most "
                  f"{worst(run, controller, args.commands)} cycles behind one command in {RATE} over {args.commands} commands")


if __name__ == "__main__":
    main()
