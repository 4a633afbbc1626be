# List latency bound and estimate

from model.partition import MAP_ROWS

MAP_COLUMNS = 60
REQUESTS_PER_ROW = 16
CLOSURE_CLOCKS = 8
WRITE_CLOCKS = 5
START_CLOCKS = 2
FILL_CLOCKS = 6


def latency_bound(lanes):
    return 1024 + 7680 // lanes


def row_clocks(lanes):
    return max(REQUESTS_PER_ROW, -(-MAP_COLUMNS // lanes))


# Clocks from a frame's last pixel to its list complete, with obs_ready high
def estimate_list_cycles(closure_rows, lanes):
    first_row = WRITE_CLOCKS + START_CLOCKS + FILL_CLOCKS
    period = row_clocks(lanes)

    # Closure time of each record, one per clock out of the closure queue
    closes = []
    for row in closure_rows:
        if row < MAP_ROWS - 1:
            closes.append(first_row + (row + 2) * period + CLOSURE_CLOCKS)
        else:
            closes.append(first_row + MAP_ROWS * period + 2 * CLOSURE_CLOCKS)
    final = first_row + MAP_ROWS * period + 2 * CLOSURE_CLOCKS
    sent = 0
    for close in sorted(closes):
        sent = max(sent, close) + 1
    return max(sent, final + 1)
