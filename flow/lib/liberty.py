"""A small reader and writer of Liberty text, enough for the block timing
models that OpenSTA's write_timing_model writes and flow/lib/bound_model.py
rewrites. A group is [kind, arguments, attributes, children], where
attributes is a list of (name, kind, value): kind ':' for a simple attribute
(value as written, quotes kept) and '(' for a complex one (value a list of
its arguments as written)."""
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!&|\'*/]+|[{}():;,]')


class LibertyError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    tokens = tokens_of(text)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise LibertyError(f"expected '{token}', found '{found}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position])
            position += 1
        position += 1
        return values

    def body():
        nonlocal position
        attributes, children = [], []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                attributes.append((name, ":", tokens[position]))
                position += 1
                if tokens[position] == ";":
                    position += 1
                continue
            values = arguments()
            if tokens[position] == "{":
                position += 1
                group_attributes, group_children = body()
                expect("}")
                children.append([name, values, group_attributes, group_children])
            else:
                attributes.append((name, "(", values))
                if tokens[position] == ";":
                    position += 1
        return attributes, children

    try:
        if not tokens or tokens[0] != "library":
            raise LibertyError("no library group")
        position = 1
        names = arguments()
        expect("{")
        attributes, children = body()
        expect("}")
    except IndexError:
        raise LibertyError("the text ends inside a group")
    return ["library", names, attributes, children]


def write(group, indent=0):
    pad = "  " * indent
    lines = [f"{pad}{group[0]}({', '.join(group[1])}) {{"]
    for name, kind, value in group[2]:
        if kind == ":":
            lines.append(f"{pad}  {name} : {value};")
        else:
            lines.append(f"{pad}  {name}({', '.join(value)});")
    for child in group[3]:
        lines.extend(write(child, indent + 1))
    lines.append(f"{pad}}}")
    return lines


def text_of(library):
    return "\n".join(write(library)) + "\n"


def attribute(group, name, default=None):
    for attribute_name, kind, value in group[2]:
        if attribute_name == name:
            return value.strip('"') if kind == ":" else value
    return default


def set_attribute(group, name, value, kind=":"):
    for index, (attribute_name, attribute_kind, _) in enumerate(group[2]):
        if attribute_name == name:
            group[2][index] = (name, kind, value)
            return
    group[2].append((name, kind, value))


def unquote(value):
    return value.strip('"')


def pins_of(group):
    """Every pin group under a group, with buses searched too."""
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins_of(child)


def numbers(values):
    """The numbers of a values(...) or index_n(...) attribute."""
    return [float(number) for value in values for number in unquote(value).split(",") if number.strip()]


def table_numbers(table):
    return numbers(attribute(table, "values"))


def set_table_numbers(table, values):
    set_attribute(table, "values", ['"' + ", ".join(f"{value:.5f}" for value in values) + '"'], "(")


def interpolate(points, values, at):
    """Linear inter- and extrapolation over one axis, as a timer does."""
    if len(points) == 1:
        return values[0]
    low = max(0, min(len(points) - 2, sum(1 for point in points if point <= at) - 1))
    share = (at - points[low]) / (points[low + 1] - points[low])
    return values[low] + share * (values[low + 1] - values[low])


def scalar_table(kind, value):
    return [kind, ["scalar"], [("values", "(", [f'"{value:.5f}"'])], []]
