# Bench scenes
import math
import random
from dataclasses import dataclass, field

import labeling
from calib import ReferenceMemory, SampleTable, pack_half, pack_word, unpack_half

THRESH = 128
STEP_PERIOD = 176
FRAME_PERIOD = 11800
SETTLE = 32
LANES = 1

FILL_LIQUID = 3400
FILL_GAIN = 350
FILL_WORD = pack_word(pack_half(FILL_LIQUID, FILL_GAIN), pack_half(FILL_LIQUID, FILL_GAIN))

NO_ROW = 0xFFFF

# Last reference word, used by scenes that need no other
SPARE_WORD = {2047: pack_word(pack_half(3300, 380), pack_half(3500, 330))}


@dataclass
class Scene:
    name: str
    title: str
    seed: int
    masks: list
    sparse: dict = field(default_factory=dict)
    dropped_rows: list = field(default_factory=list)
    lead_in: int = 0

    @property
    def frames(self):
        return len(self.masks)

    def dropped(self):
        # Drop the column-0 sample of each listed row, in every frame
        return {(row, 0) for row in self.dropped_rows}

    def samples(self):
        rng = random.Random(self.seed)
        references = ReferenceMemory(FILL_WORD)
        for address, word in self.sparse.items():
            references.write(address, word)
        table = SampleTable()
        frames = []
        for mask in self.masks:
            frame = []
            for row in range(64):
                line = []
                for col in range(64):
                    vf = rng.randint(170, 255) if mask[row][col] else rng.randint(0, 60)
                    liquid, gain, _ = unpack_half(references.half(row, col))
                    line.append(table.sample(vf, liquid, gain, rng.randrange(1 << 16)))
                frame.append(line)
            frames.append(frame)
        return frames


def blank():
    return [[False] * 64 for _ in range(64)]


def fill(mask, rows, cols):
    for row in rows:
        for col in cols:
            mask[row][col] = True
    return mask


# Empty frames with a disabled void crossing and one changed gain
def empty():
    sparse = {
        # Crossing (10,20) is disabled and its sample reads as gas
        (10 * 64 + 20) // 2: pack_word(pack_half(FILL_LIQUID, FILL_GAIN, True),
                                       pack_half(FILL_LIQUID, FILL_GAIN)),
        (40 * 64 + 6) // 2: pack_word(pack_half(3000, 900), pack_half(3900, 120)),
    }
    masks = [blank(), blank()]
    masks[0][10][20] = True
    masks[1][10][20] = True
    return Scene("empty", "background only, one disabled void crossing", 11, masks, sparse)


# Full-width runs on every even row, no merges
def merge_free():
    plates = fill(blank(), range(0, 64, 2), range(64))
    sparse = {(8 * 64 + 30) // 2: pack_word(pack_half(3200, 420), pack_half(3600, 300))}
    masks = [plates, plates, plates, blank()]
    return Scene("merge_free", "32 row plates over 3 frames, no merges", 12, masks, sparse)


# One-column stripes in every other column
def thin():
    stripes = fill(blank(), range(64), range(0, 64, 2))
    sparse = {(5 * 64 + 3) // 2: pack_word(pack_half(3300, 380), pack_half(3500, 330))}
    masks = [stripes, stripes, stripes, blank()]
    return Scene("thin", "32 one-column stripes over 3 frames", 13, masks, sparse)


# Dense merges on rotating block classes
BLOCK_PITCH = 16
BLOCK_SIZE = 15


def block_cells(i, j):
    rows = range(BLOCK_PITCH * i, BLOCK_PITCH * i + BLOCK_SIZE)
    cols = range(BLOCK_PITCH * j, BLOCK_PITCH * j + BLOCK_SIZE)
    return rows, cols


def dense_mask(frame):
    """Blocks of class frame % 3 appear fresh, those of the class before
    come back over the labels that their fresh copy left in the map."""
    fresh = frame % 3
    back = (frame - 1) % 3
    mask = blank()

    # Spine on the bottom gap row
    fill(mask, [63], range(64))

    for i in range(4):
        for j in range(4):
            block_class = (i + j) % 3
            if block_class == back:
                fill(mask, *block_cells(i, j))
            if block_class != fresh:
                continue
            fill(mask, *block_cells(i, j))
            last = BLOCK_PITCH * i + BLOCK_SIZE - 1

            # Join a fresh block only after its last row to keep its label in the map
            if i < 3 and j < 3:
                gap = BLOCK_PITCH * i + BLOCK_SIZE
                first = BLOCK_PITCH * j + BLOCK_SIZE - 1
                fill(mask, [gap], range(first, first + 3))
            elif j > 0:
                mask[last][BLOCK_PITCH * j - 1] = True
    return mask


def dense():
    masks = [dense_mask(frame) for frame in range(6)]
    return Scene("dense", "rotating 15x15 blocks, merge on one crossing in four", 14, masks,
                 SPARE_WORD, lead_in=2)


# Slug with a new rim label in every frame
SLUG_CENTER = (30, 32)
SLUG_RADIUS = 13


def slug_mask(frame):
    mask = blank()
    centre_row, centre_col = SLUG_CENTER
    top = {}
    for col in range(centre_col - SLUG_RADIUS, centre_col + SLUG_RADIUS + 1):
        half = int(math.isqrt(SLUG_RADIUS * SLUG_RADIUS - (col - centre_col) ** 2))
        top[col] = centre_row - half
        fill(mask, range(centre_row - half, centre_row + half + 1), [col])

    # Place a one-crossing bump above the left half of the rim
    col = centre_col - 1 - 2 * (frame % 6)
    mask[top[col] - 1][col] = True
    return mask


def slug(frames=9):
    masks = [slug_mask(frame) for frame in range(frames - 1)] + [blank()]
    return Scene("slug", "disc present for 8 frames, one rim label a frame", 15, masks,
                 SPARE_WORD)


# Void row under alternating void above and in the previous frame
WORST_ROW = 32


def worst_row():
    setup = fill(blank(), [WORST_ROW], range(1, 64, 2))
    worst = fill(blank(), [WORST_ROW - 1], range(0, 64, 2))
    fill(worst, [WORST_ROW], range(64))
    masks = [setup, worst, blank()]
    return Scene("worst_row", f"row {WORST_ROW} merges on 63 crossings", 16, masks, SPARE_WORD)


# Checkerboard with more isolated crossings than labels
def exhaustion():
    board = blank()
    for row in range(20):
        for col in range(row % 2, 64, 2):
            board[row][col] = True
    masks = [board, blank(), blank()]
    return Scene("exhaustion", "640 isolated crossings in frame 0", 17, masks, SPARE_WORD)


# Dropped samples in a middle row and in row 63
def row_short():
    shape = fill(blank(), range(16, 41), range(10, 31))
    fill(shape, range(60, 64), range(40, 61))
    sparse = {(20 * 64 + 40) // 2: pack_word(pack_half(3100, 500), pack_half(3300, 360))}
    masks = [shape, shape, blank()]
    return Scene("row_short", "column-0 sample of rows 20 and 63 dropped in every frame", 18,
                 masks, sparse, dropped_rows=[20, 63])


# Two-row bubbles whose last column (32 or more) comes from one row: the
# lower row in bubbles 0 to 3, the upper row in 4 to 7, and so on. Each
# bubble queues three feature operations (a new label and the two rows'
# runs), so over every four bubbles each queue entry of the features unit
# takes a widest run of each kind, whatever entry the scene starts on.
def row_pairs():
    shape = blank()
    for bubble in range(21):
        wide_lower = (bubble // 4) % 2 == 0
        fill(shape, [3 * bubble], range(20, 41 if wide_lower else 46))
        fill(shape, [3 * bubble + 1], range(20, 46 if wide_lower else 41))
    masks = [shape, blank()]
    return Scene("row_pairs", "21 two-row bubbles, the last column from the upper or the lower row", 19,
                 masks, SPARE_WORD)


# A new 45% random speckle in every frame, under the fill word alone
SPECKLE_FRAMES = 10


def speckle():
    masks = [labeling.speckle(frame) for frame in range(SPECKLE_FRAMES)]
    return Scene("speckle", "a new 45% random speckle in every frame", 20, masks)


SCENES = [empty, merge_free, thin, dense, slug, worst_row, exhaustion, row_short, row_pairs, speckle]
