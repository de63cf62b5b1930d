#!/usr/bin/env python3
# ----------------------------------------------------------------------
# openroad_syntax.py
# Commands and options of the flow against OpenROAD
# ----------------------------------------------------------------------
"""List every command and option in the Tcl and SDC files of the flow,
scripts and constraints that OpenROAD does not know. A command passes when
OpenROAD's help lists it, when the project defines it as a proc, or when an
OpenROAD session has it (Tcl, odb, sta and ord functions). An option passes
when the help of its command lists it. An option that the help leaves out
but that OpenROAD accepts is shown as a note and does not fail.
"""

import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile

SCAN_DIRS = ("flow", "scripts", "constraints")
PROC_DIRS = ("flow", "scripts", "constraints", "tools")
OPTION = re.compile(r"^-[A-Za-z_]\w*$")
HELP_OPTION = re.compile(r"(?<![\w-])-[A-Za-z_]\w*")
COMMAND_NAME = re.compile(r"^[A-Za-z_][\w:]*$")


# ----------------------------------------------------------------------
# Tcl parsing
# ----------------------------------------------------------------------

class Word:
    def __init__(self, text, line, literal, braced, start):
        self.text = text
        self.line = line
        self.literal = literal
        self.braced = braced
        self.start = start


class Command:
    def __init__(self, words, line):
        self.words = words
        self.line = line


class Parser:
    """Splits a Tcl script into commands, and the scripts inside command
    substitutions and inside the bodies of control commands into further
    commands, each with the line it starts on."""

    def __init__(self, text):
        self.text = text
        self.line_starts = [0] + [m.end() for m in re.finditer(r"\n", text)]
        self.commands = []

    def line_of(self, position):
        return bisect.bisect_right(self.line_starts, position)

    def script(self, position, end, nested=False):
        text = self.text
        while position < end:
            # Space, separators and comments before a command
            while position < end:
                if text[position] in " \t\r\n;":
                    position += 1
                elif text.startswith("\\\n", position):
                    position += 2
                else:
                    break
            if position >= end:
                break
            if nested and text[position] == "]":
                return position + 1
            if text[position] == "#":
                while position < end and text[position] != "\n":
                    position += 2 if text[position] == "\\" else 1
                continue

            words = []
            start = position
            while position < end:
                while position < end and (text[position] in " \t\r"
                                          or text.startswith("\\\n", position)):
                    position += 2 if text[position] == "\\" else 1
                if position >= end or text[position] in "\n;":
                    break
                if nested and text[position] == "]":
                    break
                word, position = self.word(position, end, nested)
                words.append(word)
            if words:
                command = Command(words, self.line_of(start))
                self.commands.append(command)
                self.bodies(command)
        return position

    def word(self, position, end, nested):
        text = self.text
        start = position
        if text.startswith("{*}", position) and position + 3 < end \
                and text[position + 3] not in " \t\r\n;":
            word, position = self.word(position + 3, end, nested)
            word.literal = False
            word.start = start
            return word, position
        if text[position] == "{":
            depth = 0
            while position < end:
                char = text[position]
                if char == "\\":
                    position += 2
                    continue
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
            return Word(text[start + 1:position - 1], self.line_of(start), True, True,
                        start + 1), position
        literal = True
        if text[position] == '"':
            position += 1
            while position < end and text[position] != '"':
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "[":
                    position = self.script(position + 1, end, nested=True)
                    literal = False
                    continue
                if text[position] == "$":
                    literal = False
                position += 1
            position += 1
            return Word(text[start + 1:position - 1], self.line_of(start), literal, False,
                        start + 1), position
        while position < end:
            char = text[position]
            if char in " \t\r\n;" or (nested and char == "]"):
                break
            if char == "\\":
                position += 2
                literal = False
                continue
            if char == "[":
                position = self.script(position + 1, end, nested=True)
                literal = False
                continue
            if char == "$":
                literal = False
                if position + 1 < end and text[position + 1] == "{":
                    position = text.index("}", position) + 1
                    continue
            position += 1
        return Word(text[start:position], self.line_of(start), literal, False, start), position

    def body(self, word):
        if word.braced:
            self.script(word.start, word.start + len(word.text))

    def expression(self, word):
        """Command substitutions inside a braced expression"""
        if not word.braced:
            return
        position = word.start
        end = word.start + len(word.text)
        while position < end:
            if self.text[position] == "\\":
                position += 2
            elif self.text[position] == "[":
                position = self.script(position + 1, end, nested=True)
            else:
                position += 1

    def bodies(self, command):
        words = command.words
        name = words[0].text if words[0].literal else ""
        rest = words[1:]
        if name == "proc" and len(rest) == 3:
            self.body(rest[2])
        elif name == "if":
            expect_condition = True
            for word in rest:
                if word.literal and word.text in ("then", "else", "elseif"):
                    expect_condition = word.text == "elseif"
                    continue
                if expect_condition:
                    self.expression(word)
                else:
                    self.body(word)
                expect_condition = not expect_condition
        elif name == "while" and len(rest) == 2:
            self.expression(rest[0])
            self.body(rest[1])
        elif name == "for" and len(rest) == 4:
            self.body(rest[0])
            self.expression(rest[1])
            self.body(rest[2])
            self.body(rest[3])
        elif name in ("foreach", "lmap", "with_output_to_variable", "time") and rest:
            self.body(rest[-1])
        elif name == "dict" and len(rest) >= 2 and rest[0].text in ("for", "map", "filter"):
            self.body(rest[-1])
        elif name == "catch" and rest:
            self.body(rest[0])
        elif name in ("eval", "uplevel") and rest:
            self.body(rest[-1])
        elif name == "namespace" and len(rest) == 3 and rest[0].text == "eval":
            self.body(rest[2])
        elif name == "expr":
            for word in rest:
                self.expression(word)
        elif name == "switch":
            self.switch(rest)

    def switch(self, rest):
        index = 0
        while index < len(rest) and rest[index].literal and rest[index].text.startswith("-"):
            index += 1
            if rest[index - 1].text == "--":
                break
        arms = rest[index + 1:]
        if len(arms) == 1 and arms[0].braced:
            inner = Parser(self.text)
            inner.line_starts = self.line_starts
            words = []
            position = arms[0].start
            end = position + len(arms[0].text)
            while position < end:
                if self.text[position] in " \t\r\n":
                    position += 1
                    continue
                word, position = inner.word(position, end, False)
                words.append(word)
            self.commands.extend(inner.commands)
            arms = words
        for body in arms[1::2]:
            self.body(body)


def parse_file(path):
    with open(path, encoding="utf-8") as handle:
        parser = Parser(handle.read())
    parser.script(0, len(parser.text))
    return parser.commands


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def source_files(root, folders, extensions):
    found = []
    for folder in folders:
        for directory, subfolders, files in os.walk(os.path.join(root, folder)):
            subfolders.sort()
            for name in sorted(files):
                if name.endswith(extensions):
                    found.append(os.path.join(directory, name))
    return found


def project_procs(root):
    """Procs of the project's files and of the files outside it that they
    source by a fixed path, such as the sign-off SDC procedures"""
    names = set()
    pending = source_files(root, PROC_DIRS, (".tcl", ".sdc"))
    seen = set()
    while pending:
        path = os.path.normpath(pending.pop())
        if path in seen or not os.path.isfile(path):
            continue
        seen.add(path)
        for command in parse_file(path):
            words = command.words
            if words[0].text == "proc" and len(words) == 4 and words[1].literal:
                names.add(words[1].text.lstrip(":"))
            elif words[0].text == "source" and len(words) == 2 and words[1].literal:
                pending.append(os.path.join(root, words[1].text))
    return names


# ----------------------------------------------------------------------
# OpenROAD
# ----------------------------------------------------------------------

def run_openroad(openroad, lines, timeout):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "query.tcl")
        with open(script, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            result = subprocess.run([openroad, "-no_init", "-exit", script], cwd=folder,
                                    capture_output=True, text=True, timeout=timeout)
        except FileNotFoundError:
            sys.exit(f"openroad_syntax: {openroad} not found")
        except subprocess.TimeoutExpired:
            sys.exit(f"openroad_syntax: {openroad} took over {timeout} s")
    if result.returncode != 0 or "@@end" not in result.stdout:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"openroad_syntax: {openroad} failed (exit {result.returncode})")
    return result.stdout


def split_help(text):
    """Entries of help output by command name"""
    entries = {}
    name = None
    for line in text.splitlines():
        match = re.match(r"^([A-Za-z_][\w:]*)(\s|$)", line)
        if match:
            name = match.group(1)
            entries.setdefault(name, "")
        if name:
            entries[name] += line + "\n"
    return entries


def query_openroad(openroad, names, timeout):
    """Help entry of every name that has one, and the names that exist in
    an OpenROAD session"""
    lines = ['puts "@@all"', "help"]
    for name in sorted(names):
        lines.append(f'puts "@@help {name}"')
        lines.append(f"help {name}")
    for name in sorted(names):
        lines.append(f'puts "@@exists {name} [llength [info commands {name}]]"')
    lines.append('puts "@@end"')
    output = run_openroad(openroad, lines, timeout)

    listed = set()
    entries = {}
    existing = set()
    sections = re.split(r"^@@", output, flags=re.M)
    for section in sections:
        head, _, body = section.partition("\n")
        if head == "all":
            listed = set(split_help(body))
        elif head.startswith("help "):
            name = head.split()[1]
            entry = split_help(body).get(name)
            if entry is not None:
                entries[name] = entry
        elif head.startswith("exists "):
            _, name, count = head.split()
            if count != "0":
                existing.add(name)
    return listed, entries, existing


def probe_options(openroad, pairs, timeout):
    """Options of (command, option) that OpenROAD accepts, found by calling
    the command with the option alone in a session without a design. The
    keyword parser rejects an unknown option before anything else."""
    lines = []
    for command, option in sorted(pairs):
        lines.append(f'puts "@@probe {command} {option}"')
        lines.append(f"catch {{{command} {option}}}")
    lines.append('puts "@@end"')
    output = run_openroad(openroad, lines, timeout)
    accepted = set()
    for section in re.split(r"^@@probe ", output, flags=re.M)[1:]:
        head, _, body = section.partition("\n")
        command, option = head.split()
        if f"{command} {option} is not a known keyword or flag" not in body:
            accepted.add((command, option))
    return accepted


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per session")
    parser.add_argument("files", nargs="*", help="files to check instead of the project's")
    args = parser.parse_args()

    root = args.root
    files = args.files or source_files(root, SCAN_DIRS, (".tcl", ".sdc"))
    procs = project_procs(root)

    uses = []
    for path in files:
        for command in parse_file(path):
            first = command.words[0]
            if not first.literal or not COMMAND_NAME.match(first.text):
                continue
            name = first.text.lstrip(":") if first.text.startswith("::") else first.text
            options = [word for word in command.words[1:]
                       if word.literal and OPTION.match(word.text)]
            uses.append((os.path.relpath(path, root), command.line, name, options))

    names = {name for _, _, name, _ in uses if name not in procs}
    listed, entries, existing = query_openroad(args.openroad, names, args.timeout)
    known = {name: set(HELP_OPTION.findall(entry)) for name, entry in entries.items()}

    unknown_commands = []
    unlisted_options = []
    for path, line, name, options in uses:
        if name in procs:
            continue
        if name not in listed and name not in entries:
            if name not in existing:
                unknown_commands.append((path, line, name))
            continue
        for option in options:
            if option.text not in known.get(name, set()):
                unlisted_options.append((path, option.line, name, option.text))

    pairs = {(name, option) for _, _, name, option in unlisted_options}
    accepted = probe_options(args.openroad, pairs, args.timeout) if pairs else set()

    findings = 0
    for path, line, name in unknown_commands:
        print(f"{path}:{line}: command {name} is not an OpenROAD command")
        findings += 1
    for path, line, name, option in unlisted_options:
        if (name, option) in accepted:
            print(f"{path}:{line}: note: {name} {option} is accepted but not in the help")
        else:
            print(f"{path}:{line}: option {option} of {name} is not an OpenROAD option")
            findings += 1

    print(f"openroad syntax: {len(files)} files, {len(uses)} commands, {findings} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
