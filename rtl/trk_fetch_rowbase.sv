// Bank address of column 0 of ROWS consecutive band row slots from slot first, as a table
module trk_fetch_rowbase #(
    parameter int ROWS = 3
) (
    input  logic                 prev,
    input  logic [1:0]           level,
    input  logic [3:0]           first,
    output logic [10*ROWS-1:0]   base
);

    // band table: rows a bank, words a row a bank, base
    function automatic int slots(input int band);
        case (band)
            0:       return 11;
            1:       return 7;
            4:       return 6;
            5:       return 5;
            default: return 4;
        endcase
    endfunction

    function automatic int words(input int band);
        case (band)
            0, 4:    return 40;
            1, 5:    return 20;
            default: return 10;
        endcase
    endfunction

    function automatic int start(input int band);
        case (band)
            0:       return 0;
            1:       return 440;
            4:       return 620;
            5:       return 860;
            6:       return 960;
            default: return 580;
        endcase
    endfunction

    always_comb begin
        base = '0;
        for (int band = 0; band < 8; band++) begin
            for (int slot = 0; slot < 11; slot++) begin
                if ({prev, level} == 3'(band) && first == 4'(slot) && slot < slots(band)) begin
                    for (int i = 0; i < ROWS; i++) begin
                        base[10*i +: 10] = 10'(start(band) + ((slot + i) % slots(band)) * words(band));
                    end
                end
            end
        end
    end

endmodule
