#!/usr/bin/env python3
"""Parses every document under doc/ with docutils and fails on any warning or error."""

import sys
from pathlib import Path

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("FAIL docutils is not installed")
    print("docs: 0 passed, 1 failed")
    sys.exit(1)


def parse(path):
    try:
        docutils.core.publish_doctree(Path(path).read_text(), source_path=str(path),
                                      settings_overrides={"report_level": 5, "halt_level": 2})
        return None
    except (docutils.utils.SystemMessage, OSError) as error:
        return str(error).splitlines()[0]


def main():
    paths = sys.argv[1:] or sorted(Path("doc").rglob("*.rst"))
    passed = failed = 0
    for path in paths:
        problem = parse(path)
        if problem:
            print(f"FAIL {path}: {problem}")
            failed += 1
        else:
            passed += 1
    print(f"docs: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
