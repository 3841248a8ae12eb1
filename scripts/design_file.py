# Tsavorite-RGE design file

import fcntl
import hashlib
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT = "design.json"

# Keys that the own checks read
REQUIRED = ("top", "files", "clocks", "bench", "macros", "platform")

# Work folder locks, held until the process exits
LOCKS = []


class InputError(Exception):
    pass


def resolve(path):
    """A path from the command line or the design file, taken from the project root."""
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def shown(path):
    """A path as the reports give it, from the project root where it lies inside."""
    path = os.path.abspath(path)
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def file_hash(paths):
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:16]


def named_paths(design):
    """Every file and folder that a design file names."""
    bench = design.get("bench") or {}
    flow = design.get("flow") or {}
    paths = list(design.get("files") or []) + list(design.get("inc") or []) + list(design.get("verilog") or [])
    paths += list(bench.get("files") or []) + list(bench.get("inc") or []) + list(bench.get("data") or [])
    paths += [design[key] for key in ("spec", "model") if design.get(key)]
    paths += [flow["config"]] if flow.get("config") else []
    paths += list(flow.get("sdc") or [])
    return paths


def load(path=DEFAULT):
    """Read a design file and check that every file that it names exists.
    Returns the design and the file's full path."""
    full = resolve(path)
    if not os.path.isfile(full):
        raise InputError(f"design file not found: {full}")
    try:
        with open(full) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read the design file {shown(full)}: {error}")
    if not isinstance(design, dict):
        raise InputError(f"the design file {shown(full)} is not a JSON object")
    missing = [key for key in REQUIRED if key not in design]
    missing += [f"bench.{key}" for key in ("top", "files") if key not in (design.get("bench") or {})]
    if missing:
        raise InputError(f"the design file {shown(full)} has no {', '.join(missing)}")
    absent = [name for name in named_paths(design) if not os.path.exists(resolve(name))]
    if absent:
        raise InputError(f"the design file {shown(full)} names {len(absent)} missing file(s): "
                         + ", ".join(absent[:4]))
    return design, full


def models_folder(design):
    """The SRAM models, which stand in models/ beside the bench files, so that
    a design file of a patched copy takes the copy's models."""
    folders = [os.path.dirname(resolve(path)) for path in design["bench"]["files"]]
    return os.path.join(os.path.commonpath(folders), "models")


def claim(folder):
    """Lock a work folder for this process. A second run pointed at the same
    folder fails at once, because two runs there would overwrite each other's
    files and logs."""
    os.makedirs(folder, exist_ok=True)
    handle = open(os.path.join(folder, ".lock"), "w")
    try:
        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
    except OSError:
        handle.close()
        raise InputError(f"the work folder {folder} is in use by another run")
    LOCKS.append(handle)
