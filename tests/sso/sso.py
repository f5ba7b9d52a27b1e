#!/usr/bin/env python3
"""Simultaneous switching of the result pads, simulated with the kit's I/O cells in ngspice."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
IO_NETLIST = KIT / "libs.ref/sg13g2_io/spice/sg13g2_io.spi"
CELL_NETLIST = KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
SPICEINIT = KIT / "libs.tech/ngspice/.spiceinit"
IO_LEF = PLATFORM / "lef/sg13g2_io.lef"
TECH_LEF = PLATFORM / "lef/sg13g2_tech.lef"

CORNERS = {
    "slow": dict(mos="mos_ss", res="res_wcs", dio="dio_ss", temp=125, vdd=1.08, iovdd=3.0,
                 liberty="sg13g2_io_slow_1p08V_3p0V_125C.lib"),
    "typ": dict(mos="mos_tt", res="res_typ", dio="dio_tt", temp=25, vdd=1.2, iovdd=3.3,
                liberty="sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    "fast": dict(mos="mos_ff", res="res_bcs", dio="dio_ff", temp=-40, vdd=1.32, iovdd=3.6,
                 liberty="sg13g2_io_fast_1p32V_3p6V_m40C.lib"),
}

# Package and board
BOND_L = 3e-9
BOND_R = 0.15
LOAD_C = 5e-12
SOURCE_R = 50.0
CORE_C = 1e-9
GRID_R = 0.5
P2C_WIRE_C = 20e-15

# Die and pad ring (plan, Floorplan)
DIE_X = 2500.0
DIE_Y = 2700.0
RING_INSET = 140.0
CORNER_SIZE = 180.0
RAILS = ("iovss", "iovdd", "vss", "vdd")

# Stimulus
LAUNCH = 2e-9
PERIOD = 10e-9
EDGE = 0.2e-9
STOP = 24e-9

# Receiver thresholds (LVCMOS 3.3 V) and the pass limit of the check
RECEIVER_VIL = 0.8
RECEIVER_VIH = 2.0
OUTPUT_DELAY = 5.0e-9
GLITCH_LIMIT = 0.10


def lef_rails():
    """Ohms per um of straight rail and per corner, from the pad and technology LEFs."""
    sheet = {}
    layer = None
    for line in TECH_LEF.read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", line)
        if match and layer:
            sheet[layer] = float(match.group(1))

    text = IO_LEF.read_text()
    macro = re.search(r"^MACRO sg13g2_IOPadOut30mA$(.*?)^END sg13g2_IOPadOut30mA$", text, re.S | re.M).group(1)
    rails = {}
    for rail in RAILS:
        body = re.search(rf"^\s*PIN {rail}$(.*?)^\s*END {rail}$", macro, re.S | re.M).group(1)
        straight = 0.0
        corner = 0.0
        for layer_name, rect in re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.\s]+);", body):
            x0, y0, x1, y1 = (float(value) for value in rect.split())
            if x1 - x0 < 80.0:
                continue
            width = y1 - y0
            depth = CORNER_SIZE - 0.5 * (y0 + y1)
            straight += width / sheet[layer_name]
            corner += width / (sheet[layer_name] * 2.0 * depth)
        rails[rail] = dict(per_um=1.0 / straight, corner=1.0 / corner)
    return rails


def pad_ring(io_trade=False):
    """Pads in ring order (south west to east, east south to north, north east to west, west north to south)."""
    south = ["core_clk"] + ["pix"] * 6 + ["VDD", "VSS", "IOVSS", "VSS", "VDD",
                                          "ring_clk", "ring_in", "ring_out", "rst_n", "test_mode", "scan_en"]
    east = (["res_valid"] + [f"res_d0[{i}]" for i in range(9)] + ["VSS", "IOVDD", "VDD"]
            + [f"res_d0[{i}]" for i in range(9, 18)] + ["res_clk"])
    north = (["res_ready"] + [f"res_d1[{i}]" for i in range(17, 9, -1)] + ["VDD", "IOVSS", "VSS"]
             + [f"res_d1[{i}]" for i in range(9, -1, -1)])
    west = ["pix"] * 8 + ["pix_clk", "VSS", "IOVDD", "VDD"] + ["pix"] * 9
    if io_trade:
        east[10] = "IOVSS"
        north[9] = "IOVDD"
    edges = [("south", south, DIE_X), ("east", east, DIE_Y), ("north", north, DIE_X), ("west", west, DIE_Y)]
    pads = []
    for edge, names, side in edges:
        pitch = (side - 2 * (RING_INSET + CORNER_SIZE)) / len(names)
        for index, name in enumerate(names):
            pads.append(dict(edge=edge, name=name, pitch=pitch, last=index == len(names) - 1))
    return pads


def ring_network(pads, rails):
    """Resistors of the four ring rails between neighbouring pad positions."""
    lines = []
    count = len(pads)
    for rail in RAILS:
        for i, pad in enumerate(pads):
            following = pads[(i + 1) % count]
            if pad["last"]:
                ohms = rails[rail]["per_um"] * 0.5 * (pad["pitch"] + following["pitch"]) + rails[rail]["corner"]
            else:
                ohms = rails[rail]["per_um"] * pad["pitch"]
            lines.append(f"r_{rail}_{i:02d} {rail}_{i:02d} {rail}_{(i + 1) % count:02d} {ohms:.5f}")
    return lines


def node(rail, index):
    return f"{rail}_{index:02d}"


def safe(name):
    return name.replace("[", "_").replace("]", "")


def pwl(points):
    return "pwl(" + " ".join(f"{t:.4e} {v:.4f}" for t, v in points) + ")"


def data_wave(vdd, launch):
    fall = launch
    rise = launch + PERIOD
    return pwl([(0, vdd), (fall, vdd), (fall + EDGE, 0), (rise, 0), (rise + EDGE, vdd)])


def clock_wave(vdd, launch):
    points = [(0, 0)]
    for cycle in range(2):
        start = launch + cycle * PERIOD
        points += [(start, 0), (start + EDGE, vdd), (start + PERIOD / 2, vdd), (start + PERIOD / 2 + EDGE, 0)]
    return pwl(points)


def deck_header(title, corner):
    setting = CORNERS[corner]
    return [
        f"* {title}",
        f".lib cornerMOSlv.lib {setting['mos']}",
        f".lib cornerMOShv.lib {setting['mos']}",
        f".lib cornerRES.lib {setting['res']}",
        f".lib cornerDIO.lib {setting['dio']}",
        f".include {IO_NETLIST}",
        f".include {CELL_NETLIST}",
        f".temp {setting['temp']}",
        ".option method=gear",
        ".global sub!",
    ]


def esd_forward_models():
    """Forward parameters of the kit's ESD diodes, for the pad diodes that the I/O netlist models as antenna diodes."""
    text = (KIT / "libs.tech/ngspice/models/sg13g2_esd.lib").read_text()
    models = {}
    for name in ("diodevss_mod", "diodevdd_mod"):
        line = re.search(rf"^\.MODEL {name} D \((.*)\)", text, re.M).group(1)
        values = dict(re.findall(r"(\w+)\s*=\s*([\d.eE+-]+\w*)", line))
        models[name] = [f"{key}={values[source]}" for key, source in
                        (("is", "is"), ("n", "n"), ("rs", "rs"), ("isr", "isr"), ("ik", "ikf"))] + ["tt=0"]
    return models


def deck_control(vectors, data_file, diodes="kit"):
    # The antenna diode model darea stalls ngspice's transient near zero bias through its soft
    # breakdown term (nbv=48.9), so its breakdown voltage is moved from 11.64 V to 100 V.
    # altermod takes one parameter per command.
    lines = [".control", "altermod darea bv=100"]
    if diodes == "esd":
        models = esd_forward_models()
        lines += [f"altermod darea {value}" for value in models["diodevss_mod"]]
        lines += [f"altermod dparea {value}" for value in models["diodevdd_mod"]]
    lines += ["run", "set wr_singlescale", "set wr_vecnames"]
    for start in range(0, len(vectors), 40):
        lines.append(f"wrdata {data_file}_{start // 40} " + " ".join(vectors[start:start + 40]))
    lines += [".endc", ".end"]
    return lines


def sso_deck(corner, case):
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    iovdd = setting["iovdd"]
    bond_l = BOND_L * case["bond_scale"]
    cell = f"sg13g2_IOPadOut{case['pad']}"
    rails = lef_rails()
    pads = pad_ring(case["io_trade"])
    lines = deck_header(f"Laager-SLD result pads switching together, {corner} corner", corner)
    vectors = ["v(vdd_core)", "v(vss_core)"]

    # Board supplies
    lines += [f"v_board_iovdd board_iovdd 0 {iovdd}", f"v_board_vdd board_vdd 0 {vdd}"]
    lines += ring_network(pads, rails)
    lines.append(f"c_core vdd_core vss_core {CORE_C:.3e}")
    lines.append(f"v_substrate sub! {node('iovss', [p['name'] for p in pads].index('IOVSS'))} 0")
    for rail in ("iovss", "iovdd"):
        vectors += [f"v({node(rail, i)})" for i in range(len(pads))]

    # Supply pads
    supply_cells = {"IOVSS": "sg13g2_IOPadIOVss", "IOVDD": "sg13g2_IOPadIOVdd",
                    "VSS": "sg13g2_IOPadVss", "VDD": "sg13g2_IOPadVdd"}
    board = {"IOVSS": "0", "IOVDD": "board_iovdd", "VSS": "0", "VDD": "board_vdd"}
    for i, pad in enumerate(pads):
        name = pad["name"]
        if name not in supply_cells:
            continue
        lines.append(f"x_pad_{i:02d} {node('vss', i)} {node('vdd', i)} {node('iovss', i)} {node('iovdd', i)} "
                     f"{supply_cells[name]}")
        rail = name.lower()
        lines.append(f"r_bond_{i:02d} {node(rail, i)} bond_{i:02d} {BOND_R / case['supply_wires']}")
        lines.append(f"l_bond_{i:02d} bond_{i:02d} {board[name]} {bond_l / case['supply_wires']:.4e}")
        vectors.append(f"i(l_bond_{i:02d})")
        if name in ("IOVDD", "VDD"):
            vectors.append(f"v(x_pad_{i:02d}.ngate)")
        if name in ("VSS", "VDD"):
            lines.append(f"r_grid_{i:02d} {node(rail, i)} {rail}_core {GRID_R}")
            vectors.append(f"v({node(rail, i)})")

    # Result outputs
    north_delay = case["stagger"] * 1e-9
    for i, pad in enumerate(pads):
        name = pad["name"]
        if not name.startswith("res_") or name == "res_ready":
            continue
        label = safe(name)
        if name == "res_clk":
            wave = clock_wave(vdd, LAUNCH)
        else:
            wave = data_wave(vdd, LAUNCH + (north_delay if pad["edge"] == "north" else 0.0))
        lines += output_pad(label, i, cell, wave, bond_l)
        vectors += [f"v(pad_{label})", f"v(pin_{label})"]

    # Quiet outputs beside the east supply group
    quiet = [p["name"] for p in pads].index("res_d0[8]")
    for label, level in (("quiet_low", 0.0), ("quiet_high", vdd)):
        lines += output_pad(label, quiet, cell, f"dc {level}", bond_l)
        vectors += [f"v(pad_{label})", f"v(pin_{label})"]

    # Quiet inputs, each held low and high
    for name in ("res_ready", "core_clk", "pix_clk"):
        i = [p["name"] for p in pads].index(name)
        for level_name, level in (("low", 0.0), ("high", iovdd)):
            label = f"{name}_{level_name}"
            lines += [
                f"x_{label} {node('vss', i)} {node('vdd', i)} {node('iovss', i)} {node('iovdd', i)} "
                f"p2c_{label} pad_{label} sg13g2_IOPadIn",
                f"r_sig_{label} pad_{label} wire_{label} {BOND_R}",
                f"l_sig_{label} wire_{label} pin_{label} {bond_l:.4e}",
                f"r_source_{label} pin_{label} source_{label} {case['source_ohms']}",
                f"v_source_{label} source_{label} 0 {level}",
                f"c_wire_{label} p2c_{label} vss_core {P2C_WIRE_C:.3e}",
                f"x_gate_{label} core_{label} p2c_{label} vdd_core vss_core sg13g2_buf_4",
            ]
            vectors += [f"v(pad_{label})", f"v(p2c_{label})", f"v(core_{label})", f"v({node('vss', i)})",
                        f"v({node('vdd', i)})"]
        vectors += [f"v({node('iovss', i)})"]

    vectors = list(dict.fromkeys(vectors))
    lines.append(f".tran 10p {STOP:.3e} 0 50p")
    lines += deck_control(vectors, "sso", case["diodes"])
    return "\n".join(lines) + "\n"


def output_pad(label, index, cell, wave, bond_l):
    return [
        f"x_{label} {node('vss', index)} {node('vdd', index)} {node('iovss', index)} {node('iovdd', index)} "
        f"c2p_{label} pad_{label} {cell}",
        f"v_c2p_{label} c2p_{label} vss_core {wave}",
        f"r_sig_{label} pad_{label} wire_{label} {BOND_R}",
        f"l_sig_{label} wire_{label} pin_{label} {bond_l:.4e}",
        f"c_load_{label} pin_{label} 0 {LOAD_C:.3e}",
    ]


def reference_deck(corner, diodes):
    """Each output pad type alone on ideal supplies, with the load at the pad as in the Liberty view."""
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    lines = deck_header(f"Laager-SLD output pads alone, {corner} corner", corner)
    lines += [f"v_vdd vdd 0 {vdd}", f"v_iovdd iovdd 0 {setting['iovdd']}", "v_substrate sub! 0 0",
              "v_c2p c2p 0 " + pwl([(0, 0), (1e-9, 0), (1e-9 + EDGE, vdd), (21e-9, vdd), (21e-9 + EDGE, 0)])]
    vectors = ["v(c2p)"]
    for strength in ("30mA", "16mA", "4mA"):
        lines += [f"x_{strength} 0 vdd 0 iovdd c2p pad_{strength} sg13g2_IOPadOut{strength}",
                  f"c_{strength} pad_{strength} 0 {LOAD_C:.3e}"]
        vectors.append(f"v(pad_{strength})")
    lines += ["x_package 0 vdd 0 iovdd c2p pad_package sg13g2_IOPadOut30mA",
              f"r_package pad_package wire_package {BOND_R}",
              f"l_package wire_package pin_package {BOND_L:.4e}",
              f"c_package pin_package 0 {LOAD_C:.3e}"]
    vectors += ["v(pad_package)", "v(pin_package)"]
    lines.append(".tran 10p 42n 0 50p")
    lines += deck_control(vectors, "reference", diodes)
    return "\n".join(lines) + "\n"


def threshold_deck(corner, diodes):
    """The input pad's switching level, from a DC sweep of its pad."""
    setting = CORNERS[corner]
    lines = deck_header(f"Laager-SLD input pad threshold, {corner} corner", corner)
    lines += [f"v_vdd vdd 0 {setting['vdd']}", f"v_iovdd iovdd 0 {setting['iovdd']}", "v_substrate sub! 0 0",
              "v_pad pad 0 0", "x_input 0 vdd 0 iovdd p2c pad sg13g2_IOPadIn", ".dc v_pad 0 1.5 0.002"]
    lines += deck_control(["v(p2c)"], "threshold", diodes)
    return "\n".join(lines) + "\n"


def measure_threshold(corner, folder):
    waves = read_waves(folder, "threshold")
    level = crossing(waves["v-sweep"], waves["v(p2c)"], 0.5 * CORNERS[corner]["vdd"], 0.0, True)
    if level is None:
        raise RuntimeError(f"no switching level found in {folder}")
    return level


def run_deck(folder, deck, threads):
    folder.mkdir(parents=True, exist_ok=True)
    init = folder / ".spiceinit"
    shutil.copy(SPICEINIT, init)
    with init.open("a") as handle:
        handle.write(f"\nset num_threads={threads}\n")
    (folder / "deck.sp").write_text(deck)
    for stale in folder.glob("*_[0-9]*"):
        stale.unlink()
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(KIT.parent), OMP_NUM_THREADS=str(threads))
    started = time.time()
    with (folder / "ngspice.log").open("w") as log, (folder / "ngspice.err").open("w") as err:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, env=environment, stdout=log, stderr=err)
    elapsed = time.time() - started
    errors = (folder / "ngspice.err").read_text()
    if result.returncode != 0 or "aborted" in errors or "Timestep too small" in errors:
        raise RuntimeError(f"ngspice failed in {folder} (exit {result.returncode}), see ngspice.err")
    return elapsed


class Waves(dict):
    """Vectors by name, looked up without regard to case as ngspice writes them."""

    def __getitem__(self, name):
        return super().__getitem__(name.lower())


def read_waves(folder, prefix):
    waves = Waves()
    files = sorted(folder.glob(f"{prefix}_[0-9]*"), key=lambda path: int(path.name.split("_")[-1]))
    if not files:
        raise RuntimeError(f"no waveform file {prefix}_* in {folder}")
    for path in files:
        with path.open() as handle:
            names = handle.readline().split()
        data = np.loadtxt(path, skiprows=1, ndmin=2)
        if data.shape[1] != len(names):
            raise RuntimeError(f"{path}: {len(names)} names but {data.shape[1]} columns")
        for column, name in enumerate(names):
            waves[name.lower()] = data[:, column]
    return waves


def crossing(time_axis, wave, level, start, rising):
    """First time after start at which wave crosses level in the given direction."""
    mask = time_axis >= start
    times = time_axis[mask]
    values = wave[mask] - level
    if rising:
        hits = np.nonzero((values[:-1] < 0) & (values[1:] >= 0))[0]
    else:
        hits = np.nonzero((values[:-1] > 0) & (values[1:] <= 0))[0]
    if len(hits) == 0:
        return None
    k = hits[0]
    return times[k] - values[k] * (times[k + 1] - times[k]) / (values[k + 1] - values[k])


def count_crossings(time_axis, wave, level, start, stop):
    mask = (time_axis >= start) & (time_axis <= stop)
    values = np.sign(wave[mask] - level)
    values = values[values != 0]
    return int(np.count_nonzero(np.diff(values)))


def edge(time_axis, wave, swing, start, rising):
    """50 % time and 10-90 % transition of the first edge after start."""
    middle = crossing(time_axis, wave, 0.5 * swing, start, rising)
    low = crossing(time_axis, wave, 0.1 * swing if rising else 0.9 * swing, start, rising)
    high = crossing(time_axis, wave, 0.9 * swing if rising else 0.1 * swing, start, rising)
    if None in (middle, low, high):
        return None, None
    return middle, high - low


def liberty_tables(corner, cell):
    text = (PLATFORM / "lib" / CORNERS[corner]["liberty"]).read_text()
    start = text.index(f"cell ({cell})")
    body = text[start:text.find("\n cell (", start)]
    pin = body[body.index("pin (pad)"):]
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        block = re.search(rf"{kind} \(\S+\) \{{(.*?)\}}", pin, re.S).group(1)
        index_1 = [float(x) for x in re.search(r'index_1 \("([^"]+)"\)', block).group(1).split(",")]
        index_2 = [float(x) for x in re.search(r'index_2 \("([^"]+)"\)', block).group(1).split(",")]
        rows = re.findall(r'"([\d.,\s]+)"', block.split("values")[1])
        values = np.array([[float(x) for x in row.split(",")] for row in rows])
        tables[kind] = (np.array(index_1), np.array(index_2), values)
    return tables


def lookup(table, slew, load):
    index_1, index_2, values = table
    along_load = np.array([np.interp(load, index_2, row) for row in values])
    return float(np.interp(slew, index_1, along_load))


def measure_reference(corner, folder):
    setting = CORNERS[corner]
    waves = read_waves(folder, "reference")
    time_axis = waves["time"]
    vdd = setting["vdd"]
    iovdd = setting["iovdd"]
    rise_input = crossing(time_axis, waves["v(c2p)"], 0.5 * vdd, 0, True)
    fall_input = crossing(time_axis, waves["v(c2p)"], 0.5 * vdd, 20e-9, False)
    rows = []
    for strength in ("30mA", "16mA", "4mA", "package"):
        wave = waves[f"v(pin_{strength})" if strength == "package" else f"v(pad_{strength})"]
        rise, rise_slew = edge(time_axis, wave, iovdd, rise_input, True)
        fall, fall_slew = edge(time_axis, wave, iovdd, fall_input, False)
        row = dict(pad=strength, rise=rise - rise_input, fall=fall - fall_input, rise_slew=rise_slew,
                   fall_slew=fall_slew)
        if strength != "package":
            tables = liberty_tables(corner, f"sg13g2_IOPadOut{strength}")
            slew = 0.8 * EDGE * 1e9
            load = LOAD_C * 1e12
            row["liberty"] = {kind: lookup(tables[kind], slew, load) * 1e-9 for kind in tables}
        rows.append(row)
    return rows


def bond_currents(waves, pads, supply):
    total = 0.0
    single = 0.0
    for name in waves:
        match = re.fullmatch(r"i\(l_bond_(\d+)\)", name)
        if match and pads[int(match.group(1))]["name"] == supply:
            total = total + waves[name]
            single = max(single, np.abs(waves[name]).max())
    return single, np.abs(total).max()


def last_outside(time_axis, wave, level, above, start, stop):
    """Last time in the window at which wave is above (or below) level, or None."""
    mask = (time_axis >= start) & (time_axis <= stop)
    outside = wave[mask] > level if above else wave[mask] < level
    if not outside.any():
        return None
    return time_axis[mask][np.nonzero(outside)[0][-1]]


def measure_sso(corner, folder, pads, stagger):
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    iovdd = setting["iovdd"]
    waves = read_waves(folder, "sso")
    time_axis = waves["time"]
    result = {}

    # Supply bounce at the die
    iovss = np.array([waves[f"v({node('iovss', i)})"] for i in range(len(pads))])
    iovdd_die = np.array([waves[f"v({node('iovdd', i)})"] for i in range(len(pads))])
    where, when = np.unravel_index(np.argmax(iovss), iovss.shape)
    result["iovss_up"] = (iovss.max(), f"{pads[where]['edge']} {pads[where]['name']}", time_axis[when])
    result["iovss_down"] = iovss.min()
    where, when = np.unravel_index(np.argmin(iovdd_die), iovdd_die.shape)
    result["iovdd_down"] = (iovdd - iovdd_die.min(), f"{pads[where]['edge']} {pads[where]['name']}",
                            time_axis[when])
    result["iovdd_up"] = iovdd_die.max() - iovdd
    result["io_supply"] = ((iovdd_die - iovss).min(), (iovdd_die - iovss).max())
    result["vss_core"] = (waves["v(vss_core)"].max(), waves["v(vss_core)"].min())
    result["vdd_core"] = (vdd - waves["v(vdd_core)"].min(), waves["v(vdd_core)"].max() - vdd)
    core = waves["v(vdd_core)"] - waves["v(vss_core)"]
    result["core_supply"] = (core.min(), core.max())
    result["iovss_current"] = bond_currents(waves, pads, "IOVSS")
    result["iovdd_current"] = bond_currents(waves, pads, "IOVDD")
    result["vss_current"] = bond_currents(waves, pads, "VSS")
    clamps = {}
    for name in waves:
        match = re.fullmatch(r"v\(x_pad_(\d+)\.ngate\)", name)
        if match:
            index = int(match.group(1))
            clamps[pads[index]["name"]] = max(clamps.get(pads[index]["name"], 0.0),
                                              (waves[name] - waves[f"v({node('iovss', index)})"]).max())
    result["clamp_gates"] = clamps

    # Quiet inputs, measured against the core rails where the first gate sits
    inputs = {}
    for name in ("res_ready", "core_clk", "pix_clk"):
        index = [pad["name"] for pad in pads].index(name)
        for level in ("low", "high"):
            label = f"{name}_{level}"
            p2c = waves[f"v(p2c_{label})"]
            gate = waves[f"v(core_{label})"]
            pad = waves[f"v(pad_{label})"] - waves[f"v({node('vss', index)})"]
            if level == "low":
                p2c_glitch = (p2c - waves["v(vss_core)"]).max()
                gate_glitch = (gate - waves["v(vss_core)"]).max()
                pad_level = pad.max()
            else:
                p2c_glitch = (waves["v(vdd_core)"] - p2c).max()
                gate_glitch = (waves["v(vdd_core)"] - gate).max()
                pad_level = pad.min()
            inputs[label] = dict(p2c=p2c_glitch, gate=gate_glitch, pad=pad_level, flips=gate_glitch > 0.5 * vdd)
    result["inputs"] = inputs

    # Forwarded clock at the board pin, one rising edge per switching event
    clock = waves["v(pin_res_clk)"]
    events = []
    for number, start in enumerate((LAUNCH, LAUNCH + PERIOD)):
        stop = start + PERIOD / 2
        clock_time, clock_slew = edge(time_axis, clock, iovdd, start, True)
        high = crossing(time_axis, clock, RECEIVER_VIH, start, True)
        after = clock[(time_axis > high) & (time_axis < stop)]
        drop = np.maximum.accumulate(after) - after
        event = dict(clock_delay=clock_time - start - 0.5 * EDGE, clock_slew=clock_slew,
                     clock_dip=(drop.max(), after[np.argmax(drop)]),
                     clock_crossings=count_crossings(time_axis, clock, 0.5 * iovdd, start, stop),
                     clock_band=(count_crossings(time_axis, clock, RECEIVER_VIL, start, stop),
                                 count_crossings(time_axis, clock, RECEIVER_VIH, start, stop)))

        # Switching data: delay, transition, and the window seen by the receiver
        rising = number == 1
        delays = []
        pad_delays = []
        slews = []
        valid = []
        skew = []
        extremes = []
        for pad in pads:
            name = pad["name"]
            if not name.startswith("res_") or name in ("res_ready", "res_clk"):
                continue
            label = safe(name)
            launch = start + 0.5 * EDGE + (stagger if pad["edge"] == "north" else 0.0)
            pin = waves[f"v(pin_{label})"]
            middle, slew = edge(time_axis, pin, iovdd, start, rising)
            pad_middle, _ = edge(time_axis, waves[f"v(pad_{label})"], iovdd, start, rising)
            delays.append(middle - launch)
            pad_delays.append(pad_middle - launch)
            slews.append(slew)
            if rising:
                settled = last_outside(time_axis, pin, RECEIVER_VIH, False, start, start + PERIOD)
            else:
                settled = last_outside(time_axis, pin, RECEIVER_VIL, True, start, start + PERIOD)
            window = (time_axis >= start) & (time_axis <= start + PERIOD)
            valid.append(settled - clock_time)
            skew.append(middle - clock_time)
            extremes.append((pin[window].min(), pin[window].max()))
        event.update(delay=(min(delays), max(delays)), pad_delay=(min(pad_delays), max(pad_delays)),
                     slew=max(slews), valid=max(valid), skew=(min(skew), max(skew)),
                     pin_range=(min(low for low, _ in extremes), max(high for _, high in extremes)))

        # Quiet outputs at the board pin
        window = (time_axis >= start) & (time_axis <= start + PERIOD)
        low = waves["v(pin_quiet_low)"]
        high = waves["v(pin_quiet_high)"]
        event["quiet_low"] = low[window].max()
        event["quiet_high"] = iovdd - high[window].min()
        late = [last_outside(time_axis, low, RECEIVER_VIL, True, start, start + PERIOD),
                last_outside(time_axis, high, RECEIVER_VIH, False, start, start + PERIOD)]
        late = [value - clock_time for value in late if value is not None]
        event["quiet_valid"] = max(late) if late else None
        events.append(event)
    result["events"] = events
    return result


def report(corner, case, reference, sso, elapsed):
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    iovdd = setting["iovdd"]
    lines = [f"== {corner} corner ({setting['mos']}, {setting['temp']} C, VDD {vdd} V, IOVDD {iovdd} V), "
             f"{case['title']}, {elapsed:.0f} s"]
    lines.append("   pad alone, 5 pF at the pad: delay rise / fall, transition rise / fall, in ns (Liberty in brackets)")
    for row in reference:
        liberty = row.get("liberty")
        if liberty:
            lines.append(f"     {row['pad']:<5s} delay {row['rise'] * 1e9:4.2f} ({liberty['cell_rise'] * 1e9:4.2f}) / "
                         f"{row['fall'] * 1e9:4.2f} ({liberty['cell_fall'] * 1e9:4.2f})   transition "
                         f"{row['rise_slew'] * 1e9:4.2f} ({liberty['rise_transition'] * 1e9:4.2f}) / "
                         f"{row['fall_slew'] * 1e9:4.2f} ({liberty['fall_transition'] * 1e9:4.2f})")
        else:
            lines.append(f"     30mA behind the package, at the pin: delay {row['rise'] * 1e9:4.2f} / "
                         f"{row['fall'] * 1e9:4.2f}   transition {row['rise_slew'] * 1e9:4.2f} / "
                         f"{row['fall_slew'] * 1e9:4.2f}")
    value, where, when = sso["iovss_up"]
    lines.append(f"   IOVSS at the die: up {value * 1e3:.0f} mV at {where} ({when * 1e9:.2f} ns), "
                 f"down {-sso['iovss_down'] * 1e3:.0f} mV")
    value, where, when = sso["iovdd_down"]
    lines.append(f"   IOVDD at the die: down {value * 1e3:.0f} mV at {where} ({when * 1e9:.2f} ns), "
                 f"up {sso['iovdd_up'] * 1e3:.0f} mV, IOVDD - IOVSS from {sso['io_supply'][0]:.2f} "
                 f"to {sso['io_supply'][1]:.2f} V")
    lines.append(f"   core rails: VSS {sso['vss_core'][0] * 1e3:.0f} / {sso['vss_core'][1] * 1e3:.0f} mV, "
                 f"VDD down {sso['vdd_core'][0] * 1e3:.0f} mV, up {sso['vdd_core'][1] * 1e3:.0f} mV, "
                 f"VDD - VSS from {sso['core_supply'][0]:.3f} to {sso['core_supply'][1]:.3f} V")
    lines.append(f"   bond currents, one pad / all pads: IOVSS {sso['iovss_current'][0] * 1e3:.0f} / "
                 f"{sso['iovss_current'][1] * 1e3:.0f} mA, IOVDD {sso['iovdd_current'][0] * 1e3:.0f} / "
                 f"{sso['iovdd_current'][1] * 1e3:.0f} mA, VSS {sso['vss_current'][0] * 1e3:.0f} / "
                 f"{sso['vss_current'][1] * 1e3:.0f} mA")
    lines.append("   supply clamp gates, highest above IOVSS: " + ", ".join(
        f"{name} {value:.2f} V" for name, value in sorted(sso["clamp_gates"].items())))
    lines.append(f"   quiet inputs, switching level of the input pad {sso['threshold'] * 1e3:.0f} mV; "
                 f"pad against its VSS at the extreme, glitch at p2c and at the first core gate:")
    for label, entry in sso["inputs"].items():
        lines.append(f"   quiet input {label:<15s} pad {entry['pad'] * 1e3:5.0f} mV, p2c {entry['p2c'] * 1e3:4.0f} mV "
                     f"({entry['p2c'] / vdd * 100:4.1f} % of VDD), first core gate {entry['gate'] * 1e3:4.0f} mV"
                     + ("  FLIPS" if entry["flips"] else ""))
    for number, event in enumerate(sso["events"]):
        title = "data fall" if number == 0 else "data rise"
        quiet = "settled" if event["quiet_valid"] is None else f"past VIL/VIH until {event['quiet_valid'] * 1e9:.2f} ns"
        lines += [
            f"   {title}: res_clk delay {event['clock_delay'] * 1e9:.2f} ns, transition {event['clock_slew'] * 1e9:.2f} ns, "
            f"crossings of VIL, 50 %, VIH: {event['clock_band'][0]}, {event['clock_crossings']}, "
            f"{event['clock_band'][1]}, "
            + (f"dip after the peak {event['clock_dip'][0] * 1e3:.0f} mV to {event['clock_dip'][1]:.2f} V"
               if event["clock_dip"][0] > 1e-3 else "no dip after the peak"),
            f"     data delay at the pad {event['pad_delay'][0] * 1e9:.2f} to {event['pad_delay'][1] * 1e9:.2f} ns, "
            f"at the pin {event['delay'][0] * 1e9:.2f} to {event['delay'][1] * 1e9:.2f} ns, "
            f"transition up to {event['slew'] * 1e9:.2f} ns, pin from {event['pin_range'][0]:.2f} "
            f"to {event['pin_range'][1]:.2f} V",
            f"     against res_clk at the pin: data 50 % at {event['skew'][0] * 1e9:+.2f} to {event['skew'][1] * 1e9:+.2f} ns, "
            f"past VIL/VIH for good at {event['valid'] * 1e9:+.2f} ns (limit {(PERIOD - OUTPUT_DELAY) * 1e9:+.2f} ns)",
            f"     quiet outputs: low up to {event['quiet_low'] * 1e3:.0f} mV, high down {event['quiet_high'] * 1e3:.0f} mV, "
            f"{quiet}",
        ]
    return lines


def run_case(corner, case, build, threads):
    folder = Path(build) / case["name"] / corner
    pads = pad_ring(case["io_trade"])
    started = time.time()
    run_deck(folder / "reference", reference_deck(corner, case["diodes"]), 1)
    reference = measure_reference(corner, folder / "reference")
    run_deck(folder / "threshold", threshold_deck(corner, case["diodes"]), 1)
    threshold = measure_threshold(corner, folder / "threshold")
    run_deck(folder / "sso", sso_deck(corner, case), threads)
    sso = measure_sso(corner, folder / "sso", pads, case["stagger"] * 1e-9)
    sso["threshold"] = threshold
    return corner, case, reference, sso, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--pad", default="30mA", choices=("30mA", "16mA", "4mA"))
    parser.add_argument("--diodes", default="esd", choices=("esd", "kit", "both"),
                        help="esd, kit or both: pad diodes with the kit's ESD diode forward model, or as the netlist has them")
    parser.add_argument("--bond-scale", type=float, default=1.0)
    parser.add_argument("--stagger", type=float, default=0.0, help="launch delay of the north group in ns")
    parser.add_argument("--io-trade", action="store_true", help="east VSS to IOVSS and north VDD to IOVDD")
    parser.add_argument("--supply-wires", type=int, default=1, help="bond wires per I/O supply pad")
    parser.add_argument("--source-ohms", type=float, default=SOURCE_R, help="driver resistance of the quiet inputs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--build", default="build/sso")
    parser.add_argument("--name", default="baseline")
    args = parser.parse_args()

    unknown = set(args.corners.split(",")) - set(CORNERS)
    if unknown:
        parser.error(f"unknown corner {', '.join(sorted(unknown))}")

    rails = lef_rails()
    print("ring rails from the LEF: " + ", ".join(
        f"{rail} {rails[rail]['per_um'] * 80e3:.1f} mOhm per 80 um and {rails[rail]['corner'] * 1e3:.1f} mOhm "
        f"per corner" for rail in RAILS))
    diodes = ["esd", "kit"] if args.diodes == "both" else [args.diodes]
    cases = []
    for diode_model in diodes:
        title = (f"{args.pad} pads, {BOND_L * args.bond_scale * 1e9:.1f} nH per bond, "
                 + ("ESD diode forward model" if diode_model == "esd" else "antenna diode model as in the netlist")
                 + (f", north group {args.stagger} ns later" if args.stagger else "")
                 + (", 3 IOVSS and 3 IOVDD pads" if args.io_trade else "")
                 + (f", {args.supply_wires} wires per I/O supply pad" if args.supply_wires > 1 else "")
                 + (f", quiet inputs driven through {args.source_ohms:g} Ohm" if args.source_ohms != SOURCE_R else ""))
        name = args.name if len(diodes) == 1 else f"{args.name}-{diode_model}"
        cases.append(dict(name=name, title=title, pad=args.pad, diodes=diode_model, bond_scale=args.bond_scale,
                          stagger=args.stagger, io_trade=args.io_trade, supply_wires=args.supply_wires,
                          source_ohms=args.source_ohms))
    work = [(corner, case) for case in cases for corner in args.corners.split(",")]
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda item: run_case(item[0], item[1], args.build, args.threads), work))
    except (RuntimeError, OSError, TypeError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failed = False
    for corner, case, reference, sso, elapsed in results:
        for line in report(corner, case, reference, sso, elapsed):
            print(line)
        vdd = CORNERS[corner]["vdd"]
        label, worst = max(sso["inputs"].items(), key=lambda item: item[1]["p2c"])
        if worst["p2c"] > GLITCH_LIMIT * vdd or worst["flips"]:
            print(f"FAIL {corner} {case['name']}: glitch at p2c of {label} is {worst['p2c'] * 1e3:.0f} mV, "
                  f"limit {GLITCH_LIMIT * vdd * 1e3:.0f} mV")
            failed = True
        if any(event["clock_crossings"] != 1 for event in sso["events"]):
            print(f"FAIL {corner} {case['name']}: res_clk crosses 50 % more than once on a rising edge")
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
