import re
import sys

INSTANCE = re.compile(r'^ *(sky130_fd_sc_hd__\w+) +(\S+) *\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
BUFFER = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf|inv|clkinv|bufinv)_')


# NAME is a flop instance or an output port, and the port's flop is found
# through buffers and inverters.
def main(source, target, name):
    text = open(source).read()
    driver = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[match.group(2)] = (match, pins)
        for output in ('Q', 'X', 'Y'):
            if output in pins:
                driver[pins[output]] = (match, pins)

    # FLOP
    if name in instances:
        match, pins = instances[name]
    else:
        net = name
        while net in driver and BUFFER.match(driver[net][0].group(1)):
            net = driver[net][1]['A']
        if net not in driver:
            sys.exit(f'{source}: no instance or driven port {name}')
        match, pins = driver[net]
    reset = next((pin for pin in ('RESET_B', 'SET_B') if pin in pins), None)
    if reset is None:
        sys.exit(f'{source}: {match.group(2)} has no reset pin')

    # The flop's reset pin is tied off, so it starts and stays unknown.
    old = pins[reset] + (' ' if pins[reset].startswith('\\') else '')
    body = match.group(3).replace(f'.{reset}({old})', f".{reset}(1'b1)")
    start, end = match.span(3)
    open(target, 'w').write(text[:start] + body + text[end:])
    print(f'{match.group(2)} has {reset} tied high')


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2], sys.argv[3])
