import glob
import json
import os
import shlex
import subprocess

import cell_models

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(HERE)
DESIGN = os.path.join("designs", "atsugi_fmc.json")


class CannotCheck(Exception):
    pass


def design_files(replacements, description=DESIGN):
    """The RTL of the top in order, with copies standing in for some files."""
    try:
        with open(os.path.join(REPOSITORY, description)) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotCheck(f"cannot read the design description: {error}")
    files = [os.path.join(REPOSITORY, path) for path in design["files"]]
    for original, copy in replacements.items():
        target = os.path.join(REPOSITORY, original)
        if target not in files:
            raise CannotCheck(f"{original} is no file of the design")
        if not os.path.isfile(copy):
            raise CannotCheck(f"missing input {copy}")
        files[files.index(target)] = os.path.abspath(copy)
    return design, files


def write_file_list(folder, sources):
    os.makedirs(folder, exist_ok=True)
    cells = cell_models.write_models(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
                                     os.path.join(folder, "cells"))
    macros = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "models", "*.sv")))
    path = os.path.join(folder, "files.f")
    with open(path, "w") as handle:
        handle.write("".join(f"{os.path.abspath(item)}\n" for item in cells + macros + sources))
    return path


def simulate(command, files, top, plusargs, log, seconds):
    words = [word.format(files=files, top=top) for word in shlex.split(command)] + plusargs
    try:
        with open(log, "w") as handle:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds, cwd=REPOSITORY)
    except subprocess.TimeoutExpired:
        raise CannotCheck(f"the simulation ran out of its {seconds} s, see {log}")
    except OSError as error:
        raise CannotCheck(f"the simulator did not start: {error}")
    with open(log, errors="replace") as handle:
        return result.returncode, handle.read()


def replacements_of(pairs):
    replacements = {}
    for pair in pairs or []:
        original, _, copy = pair.partition("=")
        if not copy:
            raise CannotCheck(f"--replace wants ORIGINAL=COPY, not {pair}")
        replacements[original] = copy
    return replacements
