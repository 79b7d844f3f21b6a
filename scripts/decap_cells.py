#!/usr/bin/env python3
# ----------------------------------------------------------------------
# decap_cells.py: decap capacitance and leakage from the ASAP7 netlists
# ----------------------------------------------------------------------

import argparse
import glob
import gzip
import math
import os
import re
import subprocess
import sys
import tempfile

CELLS = ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
CORNERS = ("TT", "SS", "FF")
SUFFIX = "_ASAP7_75t_R"
REFERENCE = "INVx1"
FREQUENCY = 1e9
TIMEOUT = 300

COLUMNS = ("cell", "fins", "area_um2", "corner", "vdd_V", "temp_C",
           "cap_fF", "cap_fF_per_um2", "leakage_nA", "leakage_nW")


class SetupError(Exception):
    pass


# ----------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------

def read_subcircuits(path, names):
    with open(path) as handle:
        text = re.sub(r"\n\+", " ", handle.read())
    found = {}
    for match in re.finditer(r"^\.SUBCKT\s+(\S+)([^\n]*)\n(.*?)^\.ENDS", text, re.M | re.S | re.I):
        if match.group(1) not in names:
            continue
        devices = []
        for line in match.group(3).splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("*"):
                continue
            if not fields[0].upper().startswith("M") or len(fields) < 6:
                raise SetupError(f"{path}: {match.group(1)} has a device that is not a transistor: {line}")
            parameters = dict(field.lower().split("=", 1) for field in fields[6:] if "=" in field)
            devices.append({"name": fields[0], "nodes": fields[1:5], "model": fields[5],
                            "parameters": parameters})
        if not devices:
            raise SetupError(f"{path}: {match.group(1)} holds no transistor")
        found[match.group(1)] = {"ports": match.group(2).split(), "devices": devices}
    missing = [name for name in names if name not in found]
    if missing:
        raise SetupError(f"{path}: no subcircuit {', '.join(missing)}")
    return found


def fin_count(subcircuit):
    try:
        return sum(int(device["parameters"]["nfin"]) for device in subcircuit["devices"])
    except (KeyError, ValueError):
        raise SetupError("a transistor has no integer nfin")


def read_areas(path, names):
    with open(path) as handle:
        text = handle.read()
    areas = {}
    for name in names:
        match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$",
                          text, re.M | re.S)
        size = match and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
        if not size:
            raise SetupError(f"{path}: no macro {name} with a SIZE")
        areas[name] = float(size.group(1)) * float(size.group(2))
    return areas


def liberty_file(directory, corner):
    found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib.gz")))
    if len(found) != 1:
        raise SetupError(f"no single INVBUF RVT {corner} Liberty file in {directory}")
    with gzip.open(found[0], "rt") as handle:
        return found[0], handle.read()


def read_condition(path, text):
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
        if not match:
            raise SetupError(f"{path} has no {key}")
        values[key] = float(match.group(1))
    return values["nom_voltage"], values["nom_temperature"]


def read_input_capacitance(path, text, cell, pin):
    block = re.search(rf"^\s*cell\s*\(\s*{re.escape(cell)}\s*\)(.*?)(?=^\s*cell\s*\(|\Z)", text, re.M | re.S)
    value = block and re.search(rf"^\s*pin\s*\(\s*{pin}\s*\)\s*{{[^}}]*?^\s*capacitance\s*:\s*([\d.]+)\s*;",
                                block.group(1), re.M | re.S)
    if not value:
        raise SetupError(f"{path}: no capacitance on {cell}/{pin}")
    return float(value.group(1))


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def write_deck(cell, subcircuit, corner, voltage, temperature, models):
    if sorted(subcircuit["ports"]) != ["VDD", "VSS"]:
        raise SetupError(f"{cell} has ports {' '.join(subcircuit['ports'])}, not VDD and VSS")
    lines = [f"* {cell} at {corner}, {voltage:g} V, {temperature:g} C",
             f".include {os.path.join(models, 'ngspice', f'7nm_{corner}.pm')}",
             f".temp {temperature:g}",
             "",
             f".subckt {cell} {' '.join(subcircuit['ports'])}"]

    # OSDI devices must start with N, and BSIM-CMG takes its width from nfin, so w is dropped
    held = {}
    for device in subcircuit["devices"]:
        parameters = " ".join(f"{key}={value}" for key, value in device["parameters"].items() if key != "w")
        lines.append(f"N{device['name']} {' '.join(device['nodes'])} {device['model']} {parameters}")
        gate = device["nodes"][1]
        if gate not in subcircuit["ports"]:
            held[gate] = voltage if device["model"].lower().startswith("nmos") else 0.0
    lines += [".ends", "",
              f"Xcell vdd 0 {cell}",
              f"Vsupply vdd 0 dc {voltage:g} ac 1"]

    # Start the internal gates at the levels the cross-coupled pair holds them
    if held:
        lines.append(".nodeset " + " ".join(f"v(xcell.{node})={level:g}" for node, level in sorted(held.items())))

    lines += ["",
              ".control",
              "op",
              "let leakage = -i(vsupply)",
              "echo \"result leakage $&leakage\"",
              f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
              f"let capacitance = imag(-i(vsupply)) / (2 * pi * {FREQUENCY:g} * 1)",
              "echo \"result capacitance $&capacitance\"",
              ".endc",
              ".end"]
    return "\n".join(lines) + "\n"


def simulate(ngspice, folder, name, deck):
    deck_path = os.path.join(folder, f"{name}.sp")
    with open(deck_path, "w") as handle:
        handle.write(deck)
    environment = dict(os.environ, OMP_NUM_THREADS="2")
    try:
        run = subprocess.run([ngspice, "-b", deck_path], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SetupError(f"ngspice on {name}: {error}")
    output = run.stdout + run.stderr
    with open(os.path.join(folder, f"{name}.log"), "w") as handle:
        handle.write(output)

    # Errors inside a control block leave the exit code at 0, so error lines fail the run too
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    errors = [index for index, line in enumerate(lines) if re.match(r"error", line, re.I)]
    if run.returncode != 0 or errors:
        detail = " ".join(lines[errors[0]:errors[0] + 2] if errors else lines[-1:])
        raise SetupError(f"ngspice failed on {name} (exit {run.returncode}): {detail}")

    results = {}
    for key in ("leakage", "capacitance"):
        match = re.findall(rf"^result {key} (\S+)\s*$", output, re.M)
        try:
            results[key] = float(match[0]) if len(match) == 1 else None
        except ValueError:
            results[key] = None
        if results[key] is None or not math.isfinite(results[key]):
            raise SetupError(f"ngspice on {name}: {key} missing or unparsed, the log is kept with --keep")
    if results["capacitance"] <= 0:
        raise SetupError(f"ngspice on {name}: capacitance {results['capacitance']:g} F is not positive")
    return results["leakage"], results["capacitance"]


def ngspice_version(ngspice):
    try:
        run = subprocess.run([ngspice, "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SetupError(f"cannot run {ngspice}: {error}")
    match = re.search(r"ngspice-(\S+)", run.stdout)
    if run.returncode != 0 or not match:
        raise SetupError(f"{ngspice} --version gave no version")
    return match.group(1)


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def format_row(row):
    return [row["cell"], str(row["fins"]), f"{row['area']:.5f}", row["corner"], f"{row['voltage']:g}",
            f"{row['temperature']:g}", f"{row['capacitance']:.4f}", f"{row['density']:.3f}",
            f"{row['leakage']:.4g}", f"{row['power']:.4g}"]


def print_table(rows):
    table = [list(COLUMNS)] + [format_row(row) for row in rows]
    widths = [max(len(line[index]) for line in table) for index in range(len(COLUMNS))]
    for line in table:
        print("  ".join(field.ljust(width) if index == 0 else field.rjust(width)
                        for index, (field, width) in enumerate(zip(line, widths))))


def write_table(path, rows, header):
    with open(path, "w") as handle:
        handle.write(f"# {header}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(format_row(row)) + "\n")


def main():
    parser = argparse.ArgumentParser(description="VDD-VSS capacitance and leakage of the ASAP7 RVT decap cells.")
    parser.add_argument("--cell", action="append", help="cell without its suffix; default DECAPx1 to x10")
    parser.add_argument("--pdk", help="ASAP7 kit folder; default $PDK_ROOT/asap7")
    parser.add_argument("--models", help="model folder holding ngspice/ and osdi/; default the kit's models")
    parser.add_argument("--platform", help="ASAP7 platform folder; default $FLOW_HOME/platforms/asap7")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--keep", help="folder for the decks and logs, kept after the run")
    parser.add_argument("--out", help="tab-separated copy of the table")
    args = parser.parse_args()

    try:
        # Kit paths
        if not args.pdk and not os.environ.get("PDK_ROOT"):
            raise SetupError("PDK_ROOT is not set and no --pdk given")
        if not args.platform and not os.environ.get("FLOW_HOME"):
            raise SetupError("FLOW_HOME is not set and no --platform given")
        pdk = args.pdk or os.path.join(os.environ["PDK_ROOT"], "asap7")
        models = args.models or os.path.join(pdk, "models")
        platform = args.platform or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        osdi = os.path.join(models, "osdi", "bsimcmg.osdi")
        for path in [osdi] + [os.path.join(models, "ngspice", f"7nm_{corner}.pm") for corner in CORNERS]:
            if not os.path.isfile(path):
                raise SetupError(f"no model file {path}")

        # Cells, areas and corners
        cells = [name + SUFFIX for name in (args.cell or CELLS)]
        reference = REFERENCE + SUFFIX
        subcircuits = read_subcircuits(os.path.join(pdk, "netlist", "asap7sc7p5t_28_R.cdl"),
                                       cells + [reference])
        areas = read_areas(os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"), cells)
        conditions = {}
        for corner in CORNERS:
            path, text = liberty_file(os.path.join(platform, "lib", "NLDM"), corner)
            conditions[corner] = read_condition(path, text)
            if corner == "TT":
                reference_capacitance = read_input_capacitance(path, text, reference, "A")
        reference_fins = fin_count(subcircuits[reference])
        version = ngspice_version(args.ngspice)

        # Simulations
        rows = []
        with tempfile.TemporaryDirectory(prefix="decap_cells_") as scratch:
            folder = args.keep or scratch
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, ".spiceinit"), "w") as handle:
                handle.write(f"osdi {osdi}\n")
            for cell in cells:
                for corner in CORNERS:
                    voltage, temperature = conditions[corner]
                    deck = write_deck(cell, subcircuits[cell], corner, voltage, temperature, models)
                    leakage, capacitance = simulate(args.ngspice, folder, f"{cell}_{corner}", deck)
                    rows.append({"cell": cell, "fins": fin_count(subcircuits[cell]), "area": areas[cell],
                                 "corner": corner, "voltage": voltage, "temperature": temperature,
                                 "capacitance": capacitance * 1e15,
                                 "density": capacitance * 1e15 / areas[cell],
                                 "leakage": leakage * 1e9, "power": leakage * 1e9 * voltage})
    except (SetupError, OSError) as error:
        print(f"decap_cells: {error}", file=sys.stderr)
        return 2

    # Table and cross-check
    print_table(rows)
    per_fin = reference_capacitance / reference_fins
    print(f"\nngspice-{version}, BSIM-CMG by OSDI, operating point and AC at {FREQUENCY / 1e9:g} GHz, "
          f"1 V AC on VDD, VSS at ground")
    print(f"cross-check: {reference} pin A {reference_capacitance:g} fF (TT Liberty) over "
          f"{reference_fins} fins = {per_fin:.4f} fF per fin")
    for row in rows:
        if row["corner"] == "TT":
            estimate = per_fin * row["fins"]
            print(f"  {row['cell']:<20} {row['fins']:>3} fins  estimate {estimate:.3f} fF  "
                  f"simulated {row['capacitance']:.3f} fF  ratio {row['capacitance'] / estimate:.2f}")

    if args.out:
        header = (f"generated by scripts/decap_cells.py --out {args.out}: ngspice-{version} operating point "
                  f"and {FREQUENCY / 1e9:g} GHz AC of the kit's CDL with BSIM-CMG {'/'.join(CORNERS)} models, "
                  f"supply and temperature from the INVBUF RVT NLDM headers, area from the 1x LEF")
        try:
            write_table(args.out, rows, header)
        except OSError as error:
            print(f"decap_cells: {error}", file=sys.stderr)
            return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
