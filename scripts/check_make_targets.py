"""Fails when a document names `make TARGET` for a target that the make files
do not define. Reads make's database (make -rpq) from the working folder."""

import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("documents", nargs="+", help="Markdown or reStructuredText files")
arguments = parser.parse_args()

# make -q stops on the unknown goal after printing its database.
database = subprocess.run(["make", "-rpq", "--", ".no-such-goal"], capture_output=True, text=True)
if "No rule to make target '.no-such-goal'" not in database.stderr:
    sys.exit(f"FAIL make-targets: make did not print its database: {database.stderr.strip()}")
targets = set()
not_a_target = False
for line in database.stdout.splitlines():
    if line.startswith("# Not a target"):
        not_a_target = True
        continue
    rule = re.match(r"^([^#\s:=][^:=]*?)\s*&?::?(?!=)", line)
    if rule and not not_a_target:
        targets.update(rule.group(1).split())
    not_a_target = False
if not targets:
    sys.exit("FAIL make-targets: no target read from make's database")

named = 0
missing = 0
for document in arguments.documents:
    text = pathlib.Path(document).read_text()
    # A name in backquotes may be split over two lines.
    for match in re.finditer(r"`+make\s+([^`]+?)`", text):
        words = []
        given = match.group(1).split()
        while given:
            word = given.pop(0)
            if word in ("-f", "-C", "-I", "-o", "-W") or (word == "-j" and given and given[0].isdigit()):
                given = given[1:]
            elif not word.startswith("-") and "=" not in word:
                words.append(word)
        if not words:
            continue
        target = words[0]
        named += 1
        line = text.count("\n", 0, match.start()) + 1
        if target not in targets:
            missing += 1
            print(f"FAIL make-targets: {document}:{line} names `make {target}`, which no make file defines")

if named == 0:
    sys.exit("FAIL make-targets: the documents name no make target")
print(f"{named} make targets named in {len(arguments.documents)} documents, {missing} undefined")
sys.exit(1 if missing else 0)
