def latency(taps):
    """cycles from the input slot 0 to output sample DB"""
    return 16 * taps + 104


# cycles from the cycle in which input slot 0 is presented (before the edge that
# samples it) to the delay accumulator step of subband 0 of frame 0
ACC_OFFSET = 33

# frame_mark leads that step, and apply follows frame_mark by one cycle
FRAME_MARK_LEAD = 3

# an epoch in cycle t is decided by the first frame_mark in cycle t + EPOCH_TO_MARK or later
EPOCH_TO_MARK = 2

# a write whose AW and W reach an idle slave together lands this many clk cycles later
WRITE_LANDS = 6

# a frame_mark sees COMMIT as it stood after the last axil edge before it
# a copy decided at frame_mark clears COMMIT at the first axil edge at least this many cycles later
MARK_TO_CLEAR = 1

# a read returns the register value from before this many clk cycles after its request
READ_SAMPLES = 6
