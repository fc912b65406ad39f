from .lz import Sequence, Block, parse, execute, sequence_tokens, cut_blocks, blocks_from_groups
from .stream import MAGIC, STATE_LOW, encode, encode_blocks, normalize
from .decoder import decode
