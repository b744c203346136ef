"""Reads a Liberty file into nested groups: each group has its type, its arguments, its
attributes (simple and complex, in file order) and its subgroups. Anything that does not fit
the grammar raises LibertyError with the line, so that a check built on it fails."""
import re


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = []
        self.groups = []

    def attr(self, name):
        """The value of the last attribute of that name, or None."""
        values = [value for key, value in self.attrs if key == name]
        return values[-1] if values else None

    def subgroups(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)')


def tokens(text):
    # Comments and line continuations carry nothing; line numbers are kept for messages.
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise LibertyError(f"line {line}: cannot read {text[position:position + 40]!r}")
            return
        line += text.count("\n", position, match.start(1))
        yield match.group(1), line
        line += match.group(1).count("\n")
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    """The file's top group (the library)."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(stream) or stream[position][0] != word:
            found = stream[position] if position < len(stream) else ("end of file", "end")
            raise LibertyError(f"line {found[1]}: expected {word!r}, found {found[0]!r}")
        position += 1

    def statement(parent):
        nonlocal position
        name, line = stream[position]
        position += 1
        if stream[position][0] == ":":
            position += 1
            value = []
            while stream[position][0] != ";":
                value.append(unquote(stream[position][0]))
                position += 1
            position += 1
            parent.attrs.append((name, " ".join(value)))
            return
        expect("(")
        args = []
        while stream[position][0] != ")":
            if stream[position][0] != ",":
                args.append(unquote(stream[position][0]))
            position += 1
        position += 1
        if stream[position][0] == "{":
            position += 1
            group = Group(name, args, line)
            while stream[position][0] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            expect(";")
            parent.attrs.append((name, args))

    root = Group("file", [], 0)
    try:
        while position < len(stream):
            statement(root)
    except IndexError:
        raise LibertyError("unexpected end of file") from None
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise LibertyError("the file is not one library group")
    return root.groups[0]


def numbers(args):
    """The numbers of a values() or index_N() attribute, in order."""
    result = []
    for arg in args:
        result.extend(float(word) for word in arg.replace(",", " ").split())
    return result
