module slice_front #(
  parameter int NESTED_CONTEXTS = 4,
  localparam int LANES = 16 + 2 * NESTED_CONTEXTS
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [127:0]                  ingress_data,
  input  logic                          ingress_valid,
  input  logic                          ingress_frame_start,
  input  logic                          ingress_multiframe_start,

  input  logic [159:0]                  slot_kind,
  input  logic [319:0]                  slot_context,
  input  logic [239:0]                  slot_rank,
  input  logic [559:0]                  slot_fifo,
  input  logic [NESTED_CONTEXTS*8-1:0]  nested_enable,
  input  logic [NESTED_CONTEXTS*56-1:0] nested_fifo,
  input  logic [79:0]                   ts_clear,
  input  logic [NESTED_CONTEXTS*8-1:0]  nested_clear,

  output logic [LANES*4-1:0]            lane_group,
  output logic [LANES*9-1:0]            lane_slot,
  output logic [LANES*8-1:0]            lane_byte,

  output logic                          jc_valid,
  output logic [6:0]                    jc_ts,
  output logic                          jc_crc8_error,
  output logic                          jc_crc5_error,
  output logic [9:0]                    jc_cnd,
  output logic [79:0]                   ts_cm_valid,
  output logic [1119:0]                 ts_cm,
  output logic [NESTED_CONTEXTS-1:0]    context_in_frame,
  output logic [NESTED_CONTEXTS*8-1:0]  context_mfas,
  output logic [NESTED_CONTEXTS*8-1:0]  context_loss_count,
  output logic [NESTED_CONTEXTS*8-1:0]  nested_cm_valid,
  output logic [NESTED_CONTEXTS*112-1:0] nested_cm
);

  logic         accept;
  logic [127:0] accept_data;
  logic         accept_payload;
  logic         accept_last;
  logic         accept_odd;
  logic [4:0]   accept_phase;
  logic         successor_odd;
  logic [4:0]   successor_phase;
  logic         successor_first_round;
  logic         multiframe_load;
  logic         jc_ready;
  logic [6:0]   jc_frame;
  logic [47:0]  jc_bytes;

  logic         word_valid;
  logic         word_odd;
  logic [15:0]  ring_touch;
  logic [79:0]  ring_phase;
  logic [127:0] word_data;
  logic [79:0]  upcoming_ring_phase;
  logic [15:0]  upcoming_first_round;

  logic [13:0]  jc_cm;

  logic [15:0]  member_valid;
  logic [111:0] member_tag;
  logic [127:0] member_byte;

  slice_ingress ingress (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .ingress_data             (ingress_data),
    .ingress_valid            (ingress_valid),
    .ingress_frame_start      (ingress_frame_start),
    .ingress_multiframe_start (ingress_multiframe_start),
    .accept                   (accept),
    .accept_data              (accept_data),
    .accept_payload           (accept_payload),
    .accept_last              (accept_last),
    .accept_odd               (accept_odd),
    .accept_phase             (accept_phase),
    .successor_odd            (successor_odd),
    .successor_phase          (successor_phase),
    .successor_first_round    (successor_first_round),
    .multiframe_load          (multiframe_load),
    .jc_ready                 (jc_ready),
    .jc_frame                 (jc_frame),
    .jc_bytes                 (jc_bytes)
  );

  position_generator positions (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .accept                (accept),
    .accept_data           (accept_data),
    .accept_payload        (accept_payload),
    .accept_last           (accept_last),
    .accept_odd            (accept_odd),
    .accept_phase          (accept_phase),
    .successor_odd         (successor_odd),
    .successor_phase       (successor_phase),
    .successor_first_round (successor_first_round),
    .word_valid            (word_valid),
    .word_odd              (word_odd),
    .ring_touch            (ring_touch),
    .ring_phase            (ring_phase),
    .word_data             (word_data),
    .upcoming_ring_phase   (upcoming_ring_phase),
    .upcoming_first_round  (upcoming_first_round)
  );

  jc_decoder #(
    .SLOT_WIDTH (7),
    .ROUNDS     (15200)
  ) decoder (
    .clk                (clk),
    .rst_n              (rst_n),
    .jc_ready           (jc_ready),
    .jc_slot            (jc_frame),
    .jc_bytes           (jc_bytes),
    .decoded_valid      (jc_valid),
    .decoded_slot       (jc_ts),
    .decoded_cm         (jc_cm),
    .decoded_cnd        (jc_cnd),
    .decoded_crc8_error (jc_crc8_error),
    .decoded_crc5_error (jc_crc5_error)
  );

  gmp_engine engine (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .word_valid            (word_valid),
    .word_odd              (word_odd),
    .ring_touch            (ring_touch),
    .ring_phase            (ring_phase),
    .word_data             (word_data),
    .upcoming_ring_phase   (upcoming_ring_phase),
    .upcoming_first_round  (upcoming_first_round),
    .multiframe_load       (multiframe_load),
    .slot_kind             (slot_kind),
    .slot_context          (slot_context),
    .slot_rank             (slot_rank),
    .slot_fifo             (slot_fifo),
    .ts_clear              (ts_clear),
    .jc_decoded            (jc_valid),
    .jc_decoded_ts         (jc_ts),
    .jc_decoded_cm         (jc_cm),
    .jc_decoded_crc8_error (jc_crc8_error),
    .lane_group            (lane_group[63:0]),
    .lane_slot             (lane_slot[143:0]),
    .lane_byte             (lane_byte[127:0]),
    .member_valid          (member_valid),
    .member_tag            (member_tag),
    .member_byte           (member_byte),
    .ts_cm_valid           (ts_cm_valid),
    .ts_cm                 (ts_cm)
  );

  for (genvar context_index = 0; context_index < NESTED_CONTEXTS; context_index++) begin : contexts
    odu2_context #(
      .CONTEXT (context_index)
    ) nested (
      .clk             (clk),
      .rst_n           (rst_n),
      .member_valid    (member_valid),
      .member_tag      (member_tag),
      .member_byte     (member_byte),
      .nested_enable   (nested_enable[8*context_index +: 8]),
      .nested_fifo     (nested_fifo[56*context_index +: 56]),
      .nested_clear    (nested_clear[8*context_index +: 8]),
      .lane_group      (lane_group[4*(16+2*context_index) +: 8]),
      .lane_slot       (lane_slot[9*(16+2*context_index) +: 18]),
      .lane_byte       (lane_byte[8*(16+2*context_index) +: 16]),
      .in_frame        (context_in_frame[context_index]),
      .mfas            (context_mfas[8*context_index +: 8]),
      .loss_count      (context_loss_count[8*context_index +: 8]),
      .nested_cm_valid (nested_cm_valid[8*context_index +: 8]),
      .nested_cm       (nested_cm[112*context_index +: 112])
    );
  end

endmodule
