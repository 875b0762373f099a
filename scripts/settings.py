import glob
import os
import re
import subprocess


class SettingsError(Exception):
    pass


def tcl_list(text):
    items = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 1
            j = i + 1
            while depth:
                if j >= len(text):
                    raise SettingsError("unbalanced braces in " + text[:60])
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            items.append(text[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            items.append(text[i:j])
            i = j
    return items


def read_settings(level, build, flow_root="."):
    """The layout settings of one level, as the flow's own scripts set them"""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_settings.tcl")
    try:
        result = subprocess.run(["tclsh", script, level, os.path.abspath(build)], capture_output=True, text=True,
                                timeout=60, cwd=flow_root)
    except (OSError, subprocess.SubprocessError) as error:
        raise SettingsError(f"settings of {level} unreadable: {error}")
    if result.returncode:
        raise SettingsError(f"settings of {level} unreadable: {result.stderr.strip()[:300]}")
    settings = {"pins": {}}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        if name == "pin":
            port, edge, begin, end = tcl_list(value)
            settings["pins"][port] = (edge, float(begin), float(end))
        else:
            settings[name] = value.strip()
    return settings


def lef_files(settings):
    return [settings["tech_lef"], settings["cell_lef"]] + tcl_list(settings["macro_lefs"])


# STAGES
def stage_number(stage):
    match = re.match(r"(\d+)_", stage)
    if not match:
        raise SettingsError(f"stage {stage} has no number")
    return int(match.group(1))


def latest_stage(build, level):
    """The highest-numbered database of a level, which is the flow's latest stage"""
    stages = [os.path.basename(path)[:-len(".odb")] for path in glob.glob(os.path.join(build, level, "[0-9]*_*.odb"))]
    stages = [stage for stage in stages if re.match(r"\d+_", stage)]
    if not stages:
        raise SettingsError(f"{build}/{level} holds no database of a stage")
    return max(stages, key=lambda stage: (stage_number(stage), stage))
