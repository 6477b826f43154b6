#!/usr/bin/env python3
# Resistive model of one rail's engine grid above M6, for sizing the straps
import argparse

import numpy as np

SHEET_OHMS = 0.401
VIA8_OHMS = 0.05
VIA7_OHMS = 8.2 / 4
VOLTS = 0.7

parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, default=[508.14, 254.07])
parser.add_argument("--lane", nargs=2, type=float, default=[194.4, 122.04])
parser.add_argument("--north", type=float, default=131.904, help="north lanes' y")
parser.add_argument("--west", type=float, default=5.022)
parser.add_argument("--top-straps", nargs=2, type=float, default=[1.8, 10.0], help="M8 and M9 width and pitch")
parser.add_argument("--m7", nargs=2, type=float, default=[0.544, 3.6], help="M7 width and pitch")
parser.add_argument("--m7-offset", type=float, default=1.272, help="the rail's first M7 strap centre")
parser.add_argument("--lane-ma", type=float, default=81.0)
parser.add_argument("--spine-ma", type=float, default=73.0)
args = parser.parse_args()

width, height = args.die
lane_width, lane_height = args.lane
top_width, top_pitch = args.top_straps
m7_width, m7_pitch = args.m7
lanes = [(args.west, 0.0), (args.west, args.north), (width - lane_width, 0.0), (width - lane_width, args.north)]

# Strap nodes every micron
index = {}
places = []
edges = []


def node(layer, x, y):
    key = (layer, round(x, 3), round(y, 3))
    if key not in index:
        index[key] = len(places)
        places.append(key)
    return index[key]


steps_y = np.arange(0.0, height + 1e-6, 1.0)
steps_x = np.arange(0.0, width + 1e-6, 1.0)
m9_x = [k * top_pitch for k in range(1, int(width / top_pitch) + 1) if k * top_pitch < width]
m8_y = [k * top_pitch for k in range(1, int(height / top_pitch) + 1) if k * top_pitch < height]
m7_x = list(np.arange(args.m7_offset, width, m7_pitch))

for x in m9_x:
    for low, high in zip(steps_y[:-1], steps_y[1:]):
        edges.append((node("M9", x, low), node("M9", x, high), SHEET_OHMS / top_width))
for y in m8_y:
    for low, high in zip(steps_x[:-1], steps_x[1:]):
        edges.append((node("M8", low, y), node("M8", high, y), SHEET_OHMS / top_width))
for x in m7_x:
    for low, high in zip(steps_y[:-1], steps_y[1:]):
        edges.append((node("M7", x, low), node("M7", x, high), SHEET_OHMS / m7_width))
for x in m9_x:
    for y in m8_y:
        edges.append((node("M9", x, y), node("M8", x, y), VIA8_OHMS))
for x in m7_x:
    for y in m8_y:
        edges.append((node("M7", x, y), node("M8", float(round(x)), y), VIA7_OHMS))
count = len(places)

# Loads where M7 crosses a lane, and over the spine
current = np.zeros(count)


def in_lane(x, y):
    return any(left <= x <= left + lane_width and bottom <= y <= bottom + lane_height for left, bottom in lanes)


m7_nodes = [(index[key], key[1], key[2]) for key in index if key[0] == "M7"]
lane_nodes = [i for i, x, y in m7_nodes if in_lane(x, y)]
spine_nodes = [i for i, x, y in m7_nodes if not in_lane(x, y) and abs(x - width / 2) <= 52.0]
current[lane_nodes] = 4 * args.lane_ma * 1e-3 / len(lane_nodes)
current[spine_nodes] = args.spine_ma * 1e-3 / len(spine_nodes)

# Bumps of the rail in a 50 um checkerboard, each feeding the two straps 5 um either side at three points
sources = set()
for row, bump_y in enumerate(np.arange(25.0, height, 50.0)):
    for bump_x in np.arange(25.0 if row % 2 else 75.0, width, 100.0):
        for dx in (-5.0, 5.0):
            strap = min(m9_x, key=lambda x: abs(x - (bump_x + dx)))
            for dy in (-7.0, 0.0, 7.0):
                key = ("M9", round(strap, 3), round(float(round(bump_y + dy)), 3))
                if key in index:
                    sources.add(index[key])
fixed = np.zeros(count, bool)
fixed[list(sources)] = True

# Conjugate gradients on the conductance matrix, sources held at 0 V
first = np.array([e[0] for e in edges])
second = np.array([e[1] for e in edges])
conductance = 1.0 / np.array([e[2] for e in edges])


def apply(v):
    out = np.zeros(count)
    flow = conductance * (v[first] - v[second])
    np.add.at(out, first, flow)
    np.add.at(out, second, -flow)
    out[fixed] = v[fixed]
    return out


diagonal = np.zeros(count)
np.add.at(diagonal, first, conductance)
np.add.at(diagonal, second, conductance)
diagonal[fixed] = 1.0
rhs = np.where(fixed, 0.0, current)
volts = np.zeros(count)
residual = rhs - apply(volts)
step = residual / diagonal
direction = step.copy()
product = residual @ step
for iteration in range(20000):
    applied = apply(direction)
    alpha = product / (direction @ applied)
    volts += alpha * direction
    residual -= alpha * applied
    if np.linalg.norm(residual) < 1e-12:
        break
    step = residual / diagonal
    new_product = residual @ step
    direction = step + new_product / product * direction
    product = new_product

layers = np.array([key[0] for key in places])
for layer in ("M9", "M8", "M7"):
    worst = volts[layers == layer].max()
    print(f"{layer} worst {1000 * worst:.2f} mV, {100 * worst / VOLTS:.2f}%")
worst = int(np.argmax(volts))
print(f"worst point {places[worst][0]} at ({places[worst][1]:.1f}, {places[worst][2]:.1f}) um")
