import argparse
import pathlib
import re
import sys

# Stack allowed for a function that the call graph cannot see into (libgcc and picolibc helpers); the
# disassembly check below fails if any of them takes more
EXTERNAL_STACK = 64
ROOTS = ["_start", "main"]


def sections(path):
    sizes = {}
    for line in pathlib.Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) >= 3 and parts[0].startswith("."):
            sizes[parts[0]] = int(parts[1])
    for name in (".text", ".rodata", ".bss"):
        if name not in sizes:
            raise SystemExit(f"size_check: section {name} missing from {path}")
    return sizes


def call_graph(folder):
    frames, edges, files = {}, {}, list(pathlib.Path(folder).glob("*.ci"))
    if not files:
        raise SystemExit(f"size_check: no call graph files (*.ci) in {folder}")
    node = re.compile(r'node: \{ title: "([^"]+)" label: "([^"]*)"')
    edge = re.compile(r'edge: \{ sourcename: "([^"]+)" targetname: "([^"]+)"')
    for path in files:
        for line in path.read_text().splitlines():
            match = node.search(line)
            if match:
                name, label = match.groups()
                used = re.search(r"\\n(\d+) bytes \((static|dynamic[^)]*)\)", label)
                if used:
                    if used.group(2) != "static":
                        raise SystemExit(f"size_check: {name} has a {used.group(2)} stack frame")
                    frames[name.split(":")[-1]] = int(used.group(1))
                continue
            match = edge.search(line)
            if match:
                source, target = (m.split(":")[-1] for m in match.groups())
                if target == "__indirect_call":
                    raise SystemExit(f"size_check: {source} makes an indirect call, which the stack figure cannot follow")
                edges.setdefault(source, set()).add(target)
    return frames, edges


def deepest(name, frames, edges, path, externals):
    if name in path:
        raise SystemExit("size_check: recursion through " + " -> ".join(path + [name]))
    own = frames.get(name)
    if own is None:
        externals.add(name)
        own = EXTERNAL_STACK
    best, best_path = 0, []
    for callee in sorted(edges.get(name, ())):
        depth, chain = deepest(callee, frames, edges, path + [name], externals)
        if depth > best:
            best, best_path = depth, chain
    return own + best, [name] + best_path


def external_frames(disassembly, names):
    """Largest stack adjustment at the entry of each helper, from the disassembly."""
    text = pathlib.Path(disassembly).read_text()
    found = {}
    for name in names:
        match = re.search(rf"<{re.escape(name)}>:\n((?:.*\n){{1,8}})", text)
        if not match:
            continue
        sizes = [int(m) for m in re.findall(r"addi\s+sp,sp,-(\d+)", match.group(1))]
        found[name] = max(sizes) if sizes else 0
    return found


def main():
    parser = argparse.ArgumentParser(description="memory split of the firmware image, and its hex file")
    parser.add_argument("--size", required=True)
    parser.add_argument("--objects", required=True)
    parser.add_argument("--disassembly", required=True)
    parser.add_argument("--memory", type=int, required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--hex", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = sections(args.size)
    frames, edges = call_graph(args.objects)
    frames["_start"] = 0
    edges["_start"] = {"main"}
    externals = set()
    stack, chain = deepest("_start", frames, edges, [], externals)
    helpers = external_frames(args.disassembly, externals)
    over = [name for name in externals if helpers.get(name, EXTERNAL_STACK + 1) > EXTERNAL_STACK]
    if over:
        raise SystemExit("size_check: helpers without a known frame within the allowance: " + ", ".join(sorted(over)))

    code = sizes[".text"] + sizes[".rodata"] + sizes.get(".data", 0)
    static = sizes[".bss"] + sizes.get(".noinit", 0)
    used = code + static + stack
    lines = [
        f"text {sizes['.text']} bytes, rodata {sizes['.rodata']}, data {sizes.get('.data', 0)}, "
        f"bss {sizes['.bss']}, noinit {sizes.get('.noinit', 0)}",
        f"deepest stack {stack} bytes through " + " -> ".join(chain),
        f"helpers counted at {EXTERNAL_STACK} bytes: " + ", ".join(f"{n} ({helpers.get(n)})" for n in sorted(externals)),
        f"code and data {code + static} + stack {stack} = {used} of {args.memory} bytes, {args.memory - used} spare",
    ]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if used > args.memory:
        print(f"size_check: FAIL, {used} bytes do not fit {args.memory}")
        return 1

    image = pathlib.Path(args.image).read_bytes()
    if len(image) > args.memory:
        print("size_check: FAIL, the image is larger than the memory")
        return 1
    image = image + bytes(args.memory - len(image))
    words = [int.from_bytes(image[i:i + 4], "little") for i in range(0, args.memory, 4)]
    pathlib.Path(args.hex).write_text("".join(f"{w:08x}\n" for w in words))
    print(f"size_check: PASS, {args.hex} has {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
