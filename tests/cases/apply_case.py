#!/usr/bin/env python3
"""Write a bad copy of a layout file by one case's mutation."""
import importlib.util
import sys


def main():
    case, source, target = sys.argv[1:4]
    spec = importlib.util.spec_from_file_location("case", case)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    with open(source) as handle:
        text = handle.read()
    changed = module.mutate(text)
    if changed == text:
        sys.exit(f"apply_case: {case} changed nothing in {source}")
    with open(target, "w") as handle:
        handle.write(changed)
    print(module.EXPECT)


if __name__ == "__main__":
    main()
