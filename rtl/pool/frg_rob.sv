// Reorder buffer

module frg_rob #(
  parameter int SLOTS = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Passthrough writer
  input  logic              pass_valid,
  input  logic [511:0]      pass_data,
  input  logic [3:0]        pass_port,
  input  logic [5:0]        pass_seq,
  input  logic              pass_first,
  input  logic              pass_last,
  input  logic [5:0]        pass_bytes,
  input  logic              pass_punt,
  input  logic              pass_error,
  input  logic              pass_new,
  input  logic              pass_oldest,
  input  logic              pass_urgent,
  output logic              pass_take,
  output logic              pass_next,

  // Worker writers
  input  logic [3:0]        work_valid,
  input  logic [3:0][511:0] work_data,
  input  logic [3:0][3:0]   work_port,
  input  logic [3:0][5:0]   work_seq,
  input  logic [3:0]        work_first,
  input  logic [3:0]        work_last,
  input  logic [3:0]        work_error,
  input  logic [3:0]        work_new,
  output logic [3:0]        work_take,

  // Credits
  input  logic [15:0]       credit_return,
  input  logic [7:0]        credit_init,
  input  logic              credit_load,
  output logic [15:0][5:0]  rd_seq,
  output logic              write_throttled,
  output logic              worker_starving,
  output logic              near_reserve,
  output logic              reserve_close,

  // Egress
  output logic              eg_valid,
  output logic [511:0]      eg_data,
  output logic              eg_sop,
  output logic              eg_eop,
  output logic [5:0]        eg_bytes,
  output logic [3:0]        eg_port,
  output logic              eg_punt,
  output logic              eg_error,

  // Events
  output logic              ev_tx,
  output logic [3:0]        ev_tx_port,
  output logic              ev_punt,
  output logic              ev_error,
  output logic              packet_done,
  output logic [3:0]        packet_done_port
);

  localparam int SB = $clog2(SLOTS);
  localparam int CB = SB + 2;
  localparam int DW = SB + CB + 9;

  // Write side
  logic                  w_valid;
  logic                  w_bank;
  logic [SB-1:0]         w_slot;
  logic [511:0]          w_data;
  logic [2:0]            w_writer;
  logic [3:0]            w_port;
  logic [5:0]            w_seq;
  logic                  w_first;
  logic                  w_punt;
  logic [4:0]            st_active;
  logic [4:0][3:0]       st_port;
  logic [4:0][5:0]       st_seq;
  logic [4:0][SB-1:0]    st_head;
  logic [4:0][CB-1:0]    st_count;
  logic [4:0]            st_punt;
  logic                  rec_valid;
  logic [SB-1:0]         rec_from;
  logic [SB-1:0]         rec_to;
  logic [2:0]            rec_writer;
  logic                  release_valid;
  logic [SB-1:0]         release_slot;
  logic                  d_valid;
  logic [3:0]            d_port;
  logic [4:0]            d_seq;
  logic [DW-1:0]         d_desc;
  logic                  d_direct;
  logic                  d_sure;
  logic                  direct_sure;
  logic [15:0][5:0]      fetch_point;
  logic [15:0]           fetch_advance;
  logic                  give_up;
  logic                  give_up_next;
  logic                  give_up_bank;
  logic                  read_lost;

  // Free slots
  logic [1:0]            ready_valid;
  logic [1:0][SB-1:0]    ready_slot;
  logic [1:0]            bank_sure;
  logic [1:0]            bank_sure_next;
  logic [SB:0]           free_count;
  logic [SB:0]           free_count_next;
  logic                  lost_next;

  // Descriptors
  logic                  desc_room;
  logic                  desc_room_next;
  logic                  direct_valid;
  logic [3:0]            direct_port;
  logic [1:0]            direct_index;
  logic [DW-1:0]         direct_desc;
  logic [1:0]            capture_valid;
  logic [1:0][3:0]       capture_port;
  logic [1:0][1:0]       capture_index;
  logic [1:0][DW-1:0]    capture_desc;

  // Read side
  logic                  read_en;
  logic [SB-1:0]         read_slot;
  logic                  free_valid;
  logic [4:0]            hold_set;
  logic [SB-1:0]         link_out;
  logic [511:0]          read_data;
  logic [15:0]           pop;
  logic [15:0]           has_credit;

  logic                  m_valid;
  logic [3:0]            m_port;
  logic                  m_first;
  logic                  m_last;
  logic                  m_kind;
  logic                  m_punt;
  logic                  m_error;
  logic [5:0]            m_bytes;

  // Refuse a first beat while the write port may lose cycles in the next cycle, since the ingress
  // takes it a cycle after the refusal is set: a read lost now, a read that may be lost in the next
  // cycle, or a descriptor buffer that may be full
  assign write_throttled = read_lost || lost_next || !desc_room_next;

  // Flag a young passthrough slot that the beats already in the dispatcher could hold at the reserve,
  // counted on the free slots of the next cycle
  logic pass_young;

  assign reserve_close = free_count_next < (SB+1)'(12);
  assign near_reserve  = pass_young && reserve_close;

  frg_write_port #(
    .SLOTS (SLOTS)
  ) u_write_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pass_valid    (pass_valid),
    .pass_data     (pass_data),
    .pass_port     (pass_port),
    .pass_seq      (pass_seq),
    .pass_first    (pass_first),
    .pass_last     (pass_last),
    .pass_bytes    (pass_bytes),
    .pass_punt     (pass_punt),
    .pass_error    (pass_error),
    .pass_new      (pass_new),
    .pass_oldest   (pass_oldest),
    .pass_urgent   (pass_urgent),
    .pass_take     (pass_take),
    .pass_next     (pass_next),
    .work_valid    (work_valid),
    .work_data     (work_data),
    .work_port     (work_port),
    .work_seq      (work_seq),
    .work_first    (work_first),
    .work_last     (work_last),
    .work_error    (work_error),
    .work_new      (work_new),
    .work_take     (work_take),
    .rd_seq        (rd_seq),
    .pop           (pop),
    .fetch_point   (fetch_point),
    .fetch_advance (fetch_advance),
    .bank_sure     (bank_sure),
    .free_count    (free_count),
    .free_count_next (free_count_next),
    .desc_room     (desc_room),
    .desc_room_next (desc_room_next),
    .ready_valid   (ready_valid),
    .ready_slot    (ready_slot),
    .read_en       (read_en),
    .read_bank     (read_slot[0]),
    .hold_set      (hold_set),
    .give_up       (give_up),
    .give_up_next  (give_up_next),
    .give_up_bank  (give_up_bank),
    .read_lost     (read_lost),
    .pass_young    (pass_young),
    .worker_starving (worker_starving),
    .w_valid       (w_valid),
    .w_bank        (w_bank),
    .w_slot        (w_slot),
    .w_data        (w_data),
    .w_writer      (w_writer),
    .w_port        (w_port),
    .w_seq         (w_seq),
    .w_first       (w_first),
    .w_punt        (w_punt),
    .st_active     (st_active),
    .st_port       (st_port),
    .st_seq        (st_seq),
    .st_head       (st_head),
    .st_count      (st_count),
    .st_punt       (st_punt),
    .rec_valid     (rec_valid),
    .rec_from      (rec_from),
    .rec_to        (rec_to),
    .rec_writer    (rec_writer),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .d_valid       (d_valid),
    .d_port        (d_port),
    .d_seq         (d_seq),
    .d_desc        (d_desc),
    .d_direct      (d_direct),
    .d_sure        (d_sure)
  );

  assign direct_sure = d_valid && d_sure;

  frg_free_slots #(
    .SLOTS (SLOTS)
  ) u_free_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (w_valid),
    .take_bank     (w_bank),
    .write_pending (w_valid),
    .free_valid    (free_valid),
    .free_slot     (read_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .ready_valid   (ready_valid),
    .ready_slot    (ready_slot),
    .bank_sure     (bank_sure),
    .bank_sure_next(bank_sure_next),
    .free_count    (free_count),
    .free_count_next (free_count_next)
  );

  frg_link_table #(
    .SLOTS (SLOTS)
  ) u_link_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .record_valid (rec_valid),
    .record_from  (rec_from),
    .record_to    (rec_to),
    .read_en      (read_en),
    .read_slot    (read_slot),
    .link_out     (link_out)
  );

  frg_slot_ram #(
    .SLOTS (SLOTS)
  ) u_slot_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_slot  (read_slot),
    .write_en   (w_valid),
    .write_slot (w_slot),
    .write_data (w_data),
    .read_data  (read_data)
  );

  frg_desc_queue #(
    .SLOTS (SLOTS)
  ) u_desc_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .d_valid       (d_valid),
    .d_port        (d_port),
    .d_seq         (d_seq),
    .d_desc        (d_desc),
    .d_direct      (d_direct),
    .rd_seq        (rd_seq),
    .pop           (pop),
    .has_credit    (has_credit),
    .direct_valid  (direct_valid),
    .direct_port   (direct_port),
    .direct_index  (direct_index),
    .direct_desc   (direct_desc),
    .capture_valid (capture_valid),
    .capture_port  (capture_port),
    .capture_index (capture_index),
    .capture_desc  (capture_desc),
    .st_active     (st_active),
    .st_port       (st_port),
    .st_seq        (st_seq),
    .room          (desc_room),
    .room_next     (desc_room_next),
    .fetch_point   (fetch_point),
    .fetch_advance (fetch_advance)
  );

  frg_commit #(
    .SLOTS (SLOTS)
  ) u_commit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .direct_valid  (direct_valid),
    .direct_sure   (direct_sure),
    .direct_port   (direct_port),
    .direct_index  (direct_index),
    .direct_desc   (direct_desc),
    .capture_valid (capture_valid),
    .capture_port  (capture_port),
    .capture_index (capture_index),
    .capture_desc  (capture_desc),
    .w_valid       (w_valid),
    .w_writer      (w_writer),
    .w_port        (w_port),
    .w_seq         (w_seq),
    .w_first       (w_first),
    .w_punt        (w_punt),
    .w_slot        (w_slot),
    .st_active     (st_active),
    .st_port       (st_port),
    .st_seq        (st_seq),
    .st_head       (st_head),
    .st_count      (st_count),
    .st_punt       (st_punt),
    .rec_valid     (rec_valid),
    .rec_writer    (rec_writer),
    .rec_to        (rec_to),
    .link_out      (link_out),
    .give_up       (give_up),
    .give_up_bank  (give_up_bank),
    .read_lost     (read_lost),
    .give_up_next  (give_up_next),
    .bank_sure     (bank_sure),
    .bank_sure_next(bank_sure_next),
    .lost_next     (lost_next),
    .credit_return (credit_return),
    .credit_init   (credit_init),
    .credit_load   (credit_load),
    .read_en       (read_en),
    .read_slot     (read_slot),
    .free_valid    (free_valid),
    .hold_set      (hold_set),
    .m_valid       (m_valid),
    .m_port        (m_port),
    .m_first       (m_first),
    .m_last        (m_last),
    .m_kind        (m_kind),
    .m_punt        (m_punt),
    .m_error       (m_error),
    .m_bytes       (m_bytes),
    .rd_seq        (rd_seq),
    .pop           (pop),
    .has_credit    (has_credit)
  );

  frg_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .m_valid          (m_valid),
    .m_port           (m_port),
    .m_first          (m_first),
    .m_last           (m_last),
    .m_kind           (m_kind),
    .m_punt           (m_punt),
    .m_error          (m_error),
    .m_bytes          (m_bytes),
    .read_data        (read_data),
    .eg_valid         (eg_valid),
    .eg_data          (eg_data),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop),
    .eg_bytes         (eg_bytes),
    .eg_port          (eg_port),
    .eg_punt          (eg_punt),
    .eg_error         (eg_error),
    .ev_tx            (ev_tx),
    .ev_tx_port       (ev_tx_port),
    .ev_punt          (ev_punt),
    .ev_error         (ev_error),
    .packet_done      (packet_done),
    .packet_done_port (packet_done_port)
  );

endmodule
