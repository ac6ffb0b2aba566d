NODES = 5

# node 0 registers
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
SHAPE_ADDR = 0x03
SHAPE_LO = 0x04
SHAPE_HI = 0x05
PIVOT = 0x06

CONTROL_RESET = 0x0000
PIVOT_RESET = 0x0100
BIN_RESET = 0x0001

# status byte
EXECUTED = 0x01
BUSY = 0x02
IN_RESET = 0x04
NO_REGISTER = 0x08

NODE0_REGISTERS = (ID, CONTROL, STATUS, SHAPE_ADDR, SHAPE_LO, SHAPE_HI, PIVOT)
CLK_REGISTERS = (CONTROL, SHAPE_HI, PIVOT)
CORRELATOR_REGISTERS = (ID, CONTROL)


def frame(write, node, address, data=0, status=0):
    return ((0x80 if write else 0) | node) << 32 | address << 24 | (data & 0xFFFF) << 8 | status


def write(node, address, data):
    return frame(True, node, address, data)


def read(node, address):
    return frame(False, node, address)


def fields(value):
    header = value >> 32
    return dict(write=bool(header & 0x80), node=header & 0x07, address=(value >> 24) & 0xFF,
                data=(value >> 8) & 0xFFFF, status=value & 0xFF)


def with_reply(value, data=None, status=0):
    if data is not None:
        value = (value & ~(0xFFFF << 8)) | (data & 0xFFFF) << 8
    return (value & ~0xFF) | status


def shape_load(values, slopes):
    """Frames that load both shape tables from entry 0."""
    frames = []
    for table, words in enumerate((values, slopes)):
        frames.append(write(0, SHAPE_ADDR, table << 8))
        for word in words:
            frames.append(write(0, SHAPE_LO, word & 0xFFFF))
            frames.append(write(0, SHAPE_HI, word >> 16))
    return frames
