#!/usr/bin/env python3
"""Parse every reStructuredText document and stop at the first warning."""

import os
import sys

from docutils import nodes
from docutils.core import publish_file
from docutils.parsers.rst import Directive, directives, roles


class Toctree(Directive):
    """Stand in for the Sphinx toctree, which plain docutils lacks."""

    has_content = True
    option_spec = {"maxdepth": directives.positive_int}

    def run(self):
        items = [nodes.list_item("", nodes.paragraph(text=line.strip())) for line in self.content if line.strip()]
        return [nodes.bullet_list("", *items)]


def doc_role(name, rawtext, text, lineno, inliner, options=None, content=None):
    return [nodes.literal(rawtext, text)], []


def main():
    directives.register_directive("toctree", Toctree)
    roles.register_local_role("doc", doc_role)
    paths = sys.argv[1:]
    if not paths:
        print("check_docs: FAIL no documents given")
        return 1
    out_dir = os.path.join("build", "docs")
    os.makedirs(out_dir, exist_ok=True)
    failed = 0
    for path in paths:
        print("check_docs: parsing", path)
        out = os.path.join(out_dir, os.path.basename(path).replace(".rst", ".html"))
        try:
            publish_file(source_path=path, destination_path=out, writer_name="html",
                         settings_overrides={"halt_level": 2, "report_level": 2})
        except Exception as error:
            print("check_docs: FAIL", path, error)
            failed += 1
    print(f"check_docs: {len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
