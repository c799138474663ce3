// Unit-wide sizes

`ifndef EMLU_DEFS_VH
`define EMLU_DEFS_VH

// Segment width, chosen at trial synthesis (64 to 88)
`define EMLU_SEG_W 88

`define EMLU_KEY_W 384
`define EMLU_META_W 128
`define EMLU_SLOT_W 72
`define EMLU_VEC_W 1088

`endif
