"""Bring a copy of the sources up to date from a freshly made one, file by file.

Only files whose content differs are replaced, and files that the fresh copy no longer holds are
removed, so that a file that did not change keeps its date and make does not rebuild from it.
"""
import filecmp
import os
import shutil
import sys

fresh, target = sys.argv[1:3]
kept = set()
for folder, _, names in os.walk(fresh):
    for name in names:
        source = os.path.join(folder, name)
        relative = os.path.relpath(source, fresh)
        kept.add(relative)
        destination = os.path.join(target, relative)
        if os.path.isfile(destination) and filecmp.cmp(source, destination, shallow=False):
            continue
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(source, destination)
        os.utime(destination)
for folder, _, names in os.walk(target):
    for name in names:
        path = os.path.join(folder, name)
        if os.path.relpath(path, target) not in kept:
            os.remove(path)
shutil.rmtree(fresh)
