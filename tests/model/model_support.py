# Common code of the model tests

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import scene as scenes
from model.partition import Partition


def report(text):
    print(f"    {text}", flush=True)


# Feed one frame of a stripe to a fresh partition, lines 480 clocks apart
def run_stripe(frame, stripe=0, accept=True, partition=None):
    partition = partition or Partition(stripe)
    image = scenes.stripe_image(frame, stripe)
    events = scenes.event_index(frame)
    start = 1000
    for line in range(scenes.FRAME_LINES):
        burst = scenes.line_burst(events, stripe, line, image[line])
        partition.line_burst(start, burst, image, line, lambda time: accept, 0)
        start += burst.slots + frame.hblank
    return partition, start


def frame_with(rects=(), points=(), events=(), hblank=0):
    frame = scenes.Frame(flags=0, hblank=hblank, vblank=0)
    frame.rects = list(rects)
    frame.points = list(points)
    frame.events = list(events)
    return frame


def bin_of(bins, x, disparity):
    column_bin = x // 32
    return (int(bins.count[disparity, column_bin]), int(bins.top[disparity, column_bin]),
            int(bins.bottom[disparity, column_bin]))


def empty_image():
    return np.zeros((scenes.FRAME_LINES, scenes.STRIPE_COLUMNS), dtype=np.uint8)
