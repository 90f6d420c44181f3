#!/usr/bin/env python3
"""Modes and report check of a sign-off configuration, for make handoff"""
import glob, hashlib, json, os, sys, tomllib

def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)

def load(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        config.setdefault("mode", [])[:0] = load(name).get("mode", [])
    return config

def expand(path, variables):
    for name, value in variables.items():
        path = path.replace(f"${name}", str(value))
    matches = sorted(glob.glob(os.path.expandvars(path)))
    if not matches:
        fail(f"{path} matches no file")
    return [os.path.abspath(match) for match in matches]

command, config_path = sys.argv[1:3]
config = load(config_path)
variables = config.get("vars", {})

# One line a mode: name, SDC files, variables and their names, split by "|".
if command == "modes":
    if not config.get("mode"):
        fail(f"{config_path} lists no mode")
    for mode in config["mode"]:
        files = [path for name in mode["sdc"] for path in expand(name, variables)]
        settings = [f"{name}={value}" for name, value in mode.get("vars", {}).items()]
        if any(" " in setting for setting in settings):
            fail(f"a variable of mode {mode['name']} holds a space")
        print("|".join([mode["name"], " ".join(files), " ".join(settings), " ".join(mode.get("vars", {}))]))

# The report must come from a whole run on the GDS that is handed off.
elif command == "report":
    report_path, gds = sys.argv[3:5]
    with open(report_path) as stream:
        report = json.load(stream)
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "FAIL"):
        fail(f"{report_path} is from a run with verdict {verdict}, not a whole run")
    key = config.get("files", {}).get("gds")
    recorded = report.get("inputs", {}).get(key)
    with open(gds, "rb") as stream:
        digest = hashlib.file_digest(stream, "sha256").hexdigest()
    if recorded != digest:
        fail(f"{report_path} was not made on {gds} (its {key} differs)")
    print(f"{report['name']}: SIGNOFF {verdict}")

else:
    fail(f"unknown command {command}")
