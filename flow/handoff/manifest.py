import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+changes" if status.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--file", nargs=3, action="append", required=True, metavar=("NAME", "TARGET", "SOURCE"))
    parser.add_argument("--same", nargs="+", action="append", default=[], metavar="NAME",
                        help="files that are expected to be compared with cmp")
    parser.add_argument("--note", action="append", default=[])
    options = parser.parse_args()

    rows = []
    for name, target, source in options.file:
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path):
            sys.exit(f"error: {path} is missing")
        rows.append((name, target, source, sha256(path)))

    lines = [f"Hand-off of {options.block} at commit {commit()}", ""]
    width = [max(len(row[column]) for row in rows) for column in range(3)]
    lines.append(f"{'file':{width[0]}}  {'target':{width[1]}}  {'from':{width[2]}}  sha256")
    lines.extend(f"{name:{width[0]}}  {target:{width[1]}}  {source:{width[2]}}  {digest}"
                 for name, target, source, digest in rows)
    lines.append("")

    # Files compared with cmp, such as the parasitics of each corner.
    for names in options.same:
        paths = [os.path.join(options.folder, name) for name in names]
        differ = [name for path, name in zip(paths[1:], names[1:])
                  if subprocess.run(["cmp", "-s", paths[0], path]).returncode != 0]
        if differ:
            lines.append(f"{', '.join(differ)} differ from {names[0]} (cmp).")
        else:
            lines.append(f"{', '.join(names[:-1])} and {names[-1]} are the same byte for byte (cmp).")
    lines.extend(options.note)

    with open(os.path.join(options.folder, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
