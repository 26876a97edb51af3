"""Point the design files of a patched source copy at the copy's own files.

Usage: eco_sources.py COPY ENTRY...  (ENTRY: the files and folders that were copied)
"""
import json
import os
import sys


def moved(path, copy, entries):
    head = path.split("/", 1)[0]
    if head in entries and os.path.exists(os.path.join(copy, path)):
        return os.path.join(copy, path)
    return path


def rewrite(value, copy, entries):
    if isinstance(value, str):
        return moved(value, copy, entries)
    if isinstance(value, list):
        return [rewrite(item, copy, entries) for item in value]
    if isinstance(value, dict):
        return {key: (item if key in ("top", "instance", "plusargs", "kind", "platform")
                      else rewrite(item, copy, entries)) for key, item in value.items()}
    return value


def main():
    copy = sys.argv[1]
    entries = set(sys.argv[2:])
    designs = [os.path.join(copy, "design.json")]
    designs += [os.path.join(copy, "designs", name) for name in sorted(os.listdir(os.path.join(copy, "designs")))
                if name.endswith(".json")]
    for path in designs:
        with open(path) as handle:
            design = json.load(handle)
        design = rewrite(design, copy, entries)
        with open(path + ".tmp", "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        os.replace(path + ".tmp", path)
        print("eco sources: %s points at %s" % (path, copy))


if __name__ == "__main__":
    main()
