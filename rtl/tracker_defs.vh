// Field layouts shared by the tracker units.

`ifndef TRACKER_DEFS_VH
`define TRACKER_DEFS_VH

// INBOUND EVENT (64 bits)
`define EV_TYPE        1:0
`define EV_CONN        11:2
`define EV_PSN         35:12
`define EV_PATH        41:36
`define EV_PLANE       41:40
`define EV_RESERVED    63:42

`define EV_IDLE        2'd0
`define EV_SEND        2'd1
`define EV_RESEND      2'd2
`define EV_ACK         2'd3

// INBOUND FRAME (80 bits, lane l carries bits 16l+15..16l)
`define RXF_SYNC       3:0
`define RXF_XOFF       4
`define RXF_RETRAIN    5
`define RXF_EVENT      71:8
`define RXF_CRC        79:72
`define RXF_SYNC_DATA  4'b1010
`define RX_TRAIN_LANE  16'h0F35     // training pattern, sent on every lane

// OUTBOUND PAYLOAD (36 bits)
`define PL_TYPE        1:0
`define PL_CONN        11:2
`define PL_PSN         35:12

`define PL_IDLE        2'd0
`define PL_UPDATE      2'd1
`define PL_REQUEST     2'd2
`define PL_NOTICE      2'd3

// OUTBOUND FRAME (48 bits, lane l carries bits 24l+23..24l)
`define TXF_SYNC       1:0
`define TXF_XOFF       2
`define TXF_RETRAIN    3
`define TXF_PAYLOAD    39:4
`define TXF_CRC        47:40
`define TXF_SYNC_DATA  2'b10
`define TX_TRAIN_LANE  24'h0F3359   // training pattern, sent on both lanes

// SLOT WORD (29 data bits and 7 check bits)
`define SLOT_STATE     1:0
`define SLOT_PATH      7:2
`define SLOT_HANDLE    21:8
`define SLOT_RETRIES   24:22
`define SLOT_EPOCH     26:25
`define SLOT_RING      28:27
`define SLOT_DATA      28:0
`define SLOT_CHECK     35:29

`define ST_FREE        2'd0
`define ST_OUTSTANDING 2'd1
`define ST_REWOUND     2'd2
`define ST_ACKED       2'd3

// BANK OPERATION (84 bits, from steering, the rewind lane and the cache controller to a bank)
`define OP_CODE        2:0
`define OP_LINE        7:3
`define OP_PSN         31:8
`define OP_PATH        37:32
`define OP_LINK        39:38
`define OP_CONN        49:40
`define OP_HANDLE      63:50      // new handle
`define OP_RING        65:64      // ring of the new handle
`define OP_OLD_HANDLE  79:66      // rewind: handle the slot must still hold
`define OP_OLD_RING    81:80
`define OP_WHOLE       82         // rewind: act only where the slot path equals OP_PATH; fill: rebuild
`define OP_REPLAY      83         // replayed from the miss buffer
`define OP_FILL_DATA   78:50      // fill: new slot data, overlays handle, ring and old handle
`define OP_W           84

`define OPC_SEND       3'd0
`define OPC_RESEND     3'd1
`define OPC_ACK        3'd2
`define OPC_REWIND     3'd3
`define OPC_CHECK      3'd4       // trailing-slot backstop
`define OPC_FILL       3'd5
`define OPC_EVICT      3'd6
`define OPC_CLEAR      3'd7

`define NO_HANDLE      14'h3FFF

// BANK DECISIONS (commit monitor and counters)
`define DEC_NEW        4'd0   // send into an older or free slot
`define DEC_RESENT     4'd1   // send into an outstanding or rewound slot
`define DEC_LATE_SEND  4'd2   // send into an acked slot of its epoch
`define DEC_STALE_SEND 4'd3   // send into a slot of a newer epoch
`define DEC_ACKED      4'd4   // ACK of an outstanding or rewound slot
`define DEC_EARLY_ACK  4'd5   // ACK into an older or free slot
`define DEC_DUP_ACK    4'd6   // ACK of an acked slot or a newer epoch
`define DEC_REWOUND    4'd7   // rewind acted, request sent
`define DEC_REWIND_SKIP 4'd8  // rewind found another handle or path, new handle freed
`define DEC_FILLED     4'd9   // fill wrote the new word, old word returned
`define DEC_EVICTED    4'd10  // evict freed the slot, old word returned
`define DEC_CLEARED    4'd11  // clear freed the slot
`define DEC_BACKSTOP   4'd12  // check found no live handle, slot rewound, request sent
`define DEC_CHECK_LIVE 4'd13  // check found a live handle or an acked slot, new handle freed
`define DEC_IGNORED    4'd15  // PSN of another bank or line above 23, no write

`define LINES          24
`define HANDLES        12288

`endif
