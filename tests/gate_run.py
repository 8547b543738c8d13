import pathlib
import re
import shlex
import subprocess
import time

TESTS = pathlib.Path(__file__).resolve().parent
MODELS = TESTS.parent / "tb" / "models"
MACRO_MODELS = ("fakeram7_256x256.v", "fakeram_256x128.v", "fakeram_256x64.v")

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def verilog_name(name):
    """Instance name of a chain file (brackets escaped for Tcl) as the netlist writes it."""
    name = name.replace("\\[", "[").replace("\\]", "]")
    return name if re.fullmatch(r"\w+", name) else "\\" + name


def read_instances(path):
    """Map of instance name to (cell, {pin: net}), names as written in the netlist."""
    instances = {}
    for match in INSTANCE.finditer(pathlib.Path(path).read_text()):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (cell, pins)
    return instances


def tap_flops(instances):
    """TAP flops with an asynchronous reset, as (register, instance) pairs."""
    flops = []
    for name, (cell, pins) in instances.items():
        match = re.match(r"\\u_tap\.(\S+?)\$", name)
        if match and cell.startswith("DFFASRHQN"):
            flops.append((match.group(1), name))
    return sorted(flops)


def write_file_list(path, cells, netlist, testbench, include=()):
    lines = [f"+incdir+{folder}" for folder in (TESTS, *include)] + [str(cells)]
    lines += [str(MODELS / model) for model in MACRO_MODELS]
    lines += [str(pathlib.Path(netlist).resolve()), str(TESTS / testbench)]
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def simulate(template, files, top, plusargs, log):
    """Runs one simulation and returns its exit code, its output and the wall time in seconds."""
    command = shlex.split(template.format(files=files, top=top)) + list(plusargs)
    start = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    pathlib.Path(log).write_text(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout, seconds
